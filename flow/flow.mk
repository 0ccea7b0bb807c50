# PHYSICAL FLOW
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 6
FLOW_RTL ?= rtl

PART_SDC ?= constraints/rbf_part/flow.sdc
TOP_SDC ?= constraints/kahayan_rbf/flow.sdc
PART_ABSTRACT_SDC ?= constraints/rbf_part/views.sdc

PART_DIR = $(FLOW_BUILD)/rbf_part
TOP_DIR = $(FLOW_BUILD)/kahayan_rbf
PART_STAMPS = $(PART_DIR)/.stamps
TOP_STAMPS = $(TOP_DIR)/.stamps
ORFS_WORK = $(CURDIR)/$(FLOW_BUILD)/orfs

# Partition outline, frozen with the RTL. Run part-9 placed 10,285 um2 of
# cells with scan flops, which with 2,945 um2 of SRAMs fills 52% of an 85.536
# x 298.08 um core (specification, Floorplan). The band above the history banks
# holds the lane front ends.
PART_WIDTH ?= 87.264
PART_HEIGHT ?= 300.24
PART_NORTH_BAND ?= 40

FLOW_RTL_FILES = $(filter-out %_tb.v,$(wildcard $(FLOW_RTL)/*.v))

# The platform bars *x1p* and *xp*. The kit update also withdraws the other
# fractional drives and every SLVT sequential cell. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* *x2p*_ASAP7* *x5p*_ASAP7* *x6p*_ASAP7* *x9p*_ASAP7* \
  SDF* ICG* DFFHQx4* DFF*_SL DHL*_SL DLL*_SL

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(FLOW_THREADS) RTL_DIR=$(CURDIR)/$(FLOW_RTL) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Each tool run appends its wall time and peak memory to its level's memory.txt
OPENROAD_RUN = FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) \
  /usr/bin/time -a -o $(if $(filter $(FLOW_BUILD)/%,$@),$(dir $@),$(FLOW_BUILD)/)memory.txt -f "$(notdir $@) %e s %M kB" \
  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

# Appends the stage's wall time in seconds to its level's times.txt
define timed
	@mkdir -p $(dir $@)logs $(dir $@)reports
	@start=$$(date +%s); $(1) || { tail -20 $(dir $@)logs/*$(2)*.log; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start ))" >> $(dir $@)times.txt
endef

# CONTENT STAMPS
# $(call content_stamp,STAMP,INPUTS,SETTINGS) writes the hashes of the inputs
# and the settings into STAMP, but only when they differ from what it holds.
# A stage takes its stamp in place of its scripts, so new file dates alone
# rebuild nothing.
define content_stamp_rule
FLOW_STAMPS += $(1)
$(1): private STAMP_SETTINGS = $(strip $(3))
$(1): $(2) FORCE
	+@$$(stamp_update)
endef

content_stamp = $(eval $(call content_stamp_rule,$(1),$(2),$(3)))

# The stamp is written while make expands the recipe, which leaves an empty
# line, or false when hashing failed. The + makes -n and -q expand it too and
# then read the stamp's real date, so that they judge the stages as make does.
# A stamp that -n or -q replace is kept as STAMP.dry and put back with its
# date when the inputs return to it before the next build, so that a trial
# such as make -n PART_ROUTED=5_3_fill costs no rerun.
stamp_dry = $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))

stamp_update = $(if $(filter 0,$(shell mkdir -p $(@D) && \
  { printf '%s\n' '$(STAMP_SETTINGS)'; sha256sum $(filter-out FORCE,$^); } > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; \
  elif cmp -s $@.new $@.dry; then mv $@.dry $@ && rm $@.new; \
  else { [ -z '$(stamp_dry)' ] || [ -f $@.dry ] || [ ! -f $@ ] || mv $@ $@.dry; } && mv $@.new $@; fi && \
  { [ -n '$(stamp_dry)' ] || rm -f $@.dry; }; echo $$?)),,false)

.PHONY: FORCE
FORCE:

.PHONY: part-synth part-floorplan part-global-place part-place part-ci part-abstract
.PHONY: top-synth top-floorplan top-place flow-images flow-clean

# PARTITION
part-synth: $(PART_DIR)/1_synth.v
part-floorplan: $(PART_DIR)/2_2_scan.odb
part-global-place: $(PART_DIR)/3_1_global_place.odb
part-place: $(PART_DIR)/3_2_place.odb
part-abstract: $(PART_DIR)/rbf_part.lef $(PART_DIR)/rbf_part_slow.lib $(PART_DIR)/rbf_part_typical.lib \
  $(PART_DIR)/rbf_part_fast.lib
part-ci: part-global-place
part-cts: $(PART_DIR)/4_1_cts.odb
part-global-route: $(PART_DIR)/5_1_global_route.odb
part-route: $(PART_DIR)/5_2_route.odb
part-eco: $(PART_DIR)/5_4_eco.odb
part-final: $(PART_DIR)/6_final.odb $(PART_DIR)/6_final.gds

.PHONY: part-cts part-global-route part-route part-eco part-final

$(call content_stamp,$(PART_STAMPS)/1_synth.sha,$(FLOW_RTL_FILES) flow/rbf_part/config.mk $(PART_SDC) \
  flow/cell_counts.awk,DONT_USE=$(FLOW_DONT_USE))

$(PART_DIR)/1_synth.v: $(PART_STAMPS)/1_synth.sha
	$(call timed,$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/rbf_part/config.mk \
	  PART_SDC=$(CURDIR)/$(PART_SDC) clean_synth $(ORFS_WORK)/results/asap7/rbf_part/base/1_2_yosys.v > $(PART_DIR)/logs/1_synth.log 2>&1,synth)
	cp $(ORFS_WORK)/results/asap7/rbf_part/base/1_2_yosys.v $@
	awk -f flow/cell_counts.awk $(ORFS_WORK)/reports/asap7/rbf_part/base/synth_stat.txt \
	  | tee $(PART_DIR)/reports/synth_cells.txt

PART_STAGE = PART_ROUTED=$(PART_ROUTED) SYNTH_NETLIST=$(PART_DIR)/1_synth.v PART_SDC=$(PART_SDC) STAGE_DIR=$(PART_DIR) \
  PART_WIDTH=$(PART_WIDTH) PART_HEIGHT=$(PART_HEIGHT) PART_NORTH_BAND=$(PART_NORTH_BAND)

$(call content_stamp,$(PART_STAMPS)/2_2_scan.sha,$(PART_STAMPS)/1_synth.sha flow/part_floorplan.tcl \
  flow/part_pdn.tcl flow/scan_swap.tcl flow/kit.tcl flow/util.tcl flow/checks.tcl $(PART_SDC), \
  PART_WIDTH=$(PART_WIDTH) PART_HEIGHT=$(PART_HEIGHT) PART_NORTH_BAND=$(PART_NORTH_BAND))

$(PART_DIR)/2_2_scan.odb: $(PART_DIR)/1_synth.v $(PART_STAMPS)/2_2_scan.sha
	$(call timed,$(PART_STAGE) $(OPENROAD_RUN) \
	  flow/part_floorplan.tcl > $(PART_DIR)/logs/2_floorplan.log 2>&1,floorplan)

FLOW_COMMON = flow/kit.tcl flow/util.tcl flow/checks.tcl flow/report.tcl

$(call content_stamp,$(PART_STAMPS)/3_1_global_place.sha,$(PART_STAMPS)/2_2_scan.sha \
  flow/part_global_place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(PART_SDC))

$(PART_DIR)/3_1_global_place.odb: $(PART_DIR)/2_2_scan.odb $(PART_STAMPS)/3_1_global_place.sha
	$(call timed,$(PART_STAGE) $(OPENROAD_RUN) \
	  flow/part_global_place.tcl > $(PART_DIR)/logs/3_1_global_place.log 2>&1,global_place)

$(call content_stamp,$(PART_STAMPS)/3_2_place.sha,$(PART_STAMPS)/3_1_global_place.sha flow/part_place.tcl \
  $(FLOW_COMMON) $(PART_SDC))

$(PART_DIR)/3_2_place.odb: $(PART_DIR)/3_1_global_place.odb $(PART_STAMPS)/3_2_place.sha
	$(call timed,$(PART_STAGE) $(OPENROAD_RUN) \
	  flow/part_place.tcl > $(PART_DIR)/logs/3_2_detailed_place.log 2>&1,detailed_place)

$(call content_stamp,$(PART_STAMPS)/4_1_tree.sha,$(PART_STAMPS)/3_2_place.sha flow/part_cts.tcl \
  $(FLOW_COMMON) $(PART_SDC))

$(PART_DIR)/4_1_tree.odb: $(PART_DIR)/3_2_place.odb $(PART_STAMPS)/4_1_tree.sha
	$(call timed,$(PART_STAGE) $(OPENROAD_RUN) \
	  flow/part_cts.tcl > $(PART_DIR)/logs/4_1_cts.log 2>&1,cts)

$(call content_stamp,$(PART_STAMPS)/4_1_cts.sha,$(PART_STAMPS)/4_1_tree.sha flow/part_cts_repair.tcl \
  $(FLOW_COMMON) $(PART_SDC))

$(PART_DIR)/4_1_cts.odb: $(PART_DIR)/4_1_tree.odb $(PART_STAMPS)/4_1_cts.sha
	$(call timed,$(PART_STAGE) $(OPENROAD_RUN) \
	  flow/part_cts_repair.tcl > $(PART_DIR)/logs/4_2_cts_repair.log 2>&1,cts_repair)

$(call content_stamp,$(PART_STAMPS)/5_1_global_route.sha,$(PART_STAMPS)/4_1_cts.sha \
  flow/part_global_route.tcl $(FLOW_COMMON) $(PART_SDC))

$(PART_DIR)/5_1_global_route.odb: $(PART_DIR)/4_1_cts.odb $(PART_STAMPS)/5_1_global_route.sha
	$(call timed,$(PART_STAGE) $(OPENROAD_RUN) \
	  flow/part_global_route.tcl > $(PART_DIR)/logs/5_1_global_route.log 2>&1,global_route)

$(call content_stamp,$(PART_STAMPS)/5_2_route.sha,$(PART_STAMPS)/5_1_global_route.sha \
  flow/part_detailed_route.tcl flow/kit.tcl flow/util.tcl)

# The router keeps the workers of a whole batch, a quarter of the
# partition, until it commits them, and glibc then holds on to the freed
# pages. The route runs on jemalloc, which returns them (run mem-7: 22.1 GB
# peak in place of 24.7 GB, same wires).
PART_ROUTE_PRELOAD ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

$(PART_DIR)/5_2_route.odb: $(PART_DIR)/5_1_global_route.odb $(PART_STAMPS)/5_2_route.sha
	$(call timed,LD_PRELOAD=$(PART_ROUTE_PRELOAD) $(PART_STAGE) $(OPENROAD_RUN) \
	  flow/part_detailed_route.tcl > $(PART_DIR)/logs/5_2_detailed_route.log 2>&1,detailed_route)

$(call content_stamp,$(PART_STAMPS)/5_3_fill.sha,$(PART_STAMPS)/5_2_route.sha flow/part_fill.tcl \
  flow/kit.tcl flow/checks.tcl)

$(PART_DIR)/5_3_fill.odb: $(PART_DIR)/5_2_route.odb $(PART_STAMPS)/5_3_fill.sha
	$(call timed,$(PART_STAGE) $(OPENROAD_RUN) \
	  flow/part_fill.tcl > $(PART_DIR)/logs/5_3_fill.log 2>&1,fill)

# TIMING ECO
# The last misses are repaired on the routed database with extracted wires,
# and every signal wire is routed again. The route takes the most memory of
# the build (28.4 GB on glibc in run clean-6), so it runs on jemalloc as the
# detailed route does.
$(call content_stamp,$(PART_STAMPS)/5_4_eco.sha,$(PART_STAMPS)/5_3_fill.sha flow/extract.tcl flow/eco.tcl \
  flow/eco_parasitics.tcl $(FLOW_COMMON) $(PART_SDC))

$(PART_DIR)/5_4_eco.odb: $(PART_DIR)/5_3_fill.odb $(PART_STAMPS)/5_4_eco.sha
	$(call timed,$(PART_STAGE) $(OPENROAD_RUN) \
	  flow/extract.tcl > $(PART_DIR)/logs/5_4_extract.log 2>&1,extract)
	$(call timed,LD_PRELOAD=$(PART_ROUTE_PRELOAD) ECO_LEVEL=rbf_part $(PART_STAGE) $(OPENROAD_RUN) \
	  flow/eco.tcl > $(PART_DIR)/logs/5_4_eco.log 2>&1,eco)

# HOLD PATCH
# What the ECO's new routes leave short is repaired on their extraction, and
# only the nets that change are routed again
$(call content_stamp,$(PART_STAMPS)/5_5_patch.sha,$(PART_STAMPS)/5_4_eco.sha flow/extract.tcl \
  flow/part_patch.tcl flow/eco_parasitics.tcl $(FLOW_COMMON) $(PART_SDC))

$(PART_DIR)/5_5_patch.odb: $(PART_DIR)/5_4_eco.odb $(PART_STAMPS)/5_5_patch.sha
	$(call timed,EXTRACT_SOURCE=5_4_eco EXTRACT_SPEF=5_5_patch_before $(PART_STAGE) $(OPENROAD_RUN) \
	  flow/extract.tcl > $(PART_DIR)/logs/5_5_extract.log 2>&1,extract)
	$(call timed,LD_PRELOAD=$(PART_ROUTE_PRELOAD) $(PART_STAGE) $(OPENROAD_RUN) \
	  flow/part_patch.tcl > $(PART_DIR)/logs/5_5_patch.log 2>&1,patch)

.PHONY: part-patch
part-patch: $(PART_DIR)/5_5_patch.odb

# The routed database that the final stage takes: the hold patch's, or
# PART_ROUTED=5_4_eco or 5_3_fill
PART_ROUTED ?= 5_5_patch

PART_FINAL = $(PART_DIR)/6_final.odb $(PART_DIR)/6_final.def $(PART_DIR)/6_final.v \
  $(PART_DIR)/rbf_part_slow.spef $(PART_DIR)/rbf_part_typical.spef $(PART_DIR)/rbf_part_fast.spef

$(call content_stamp,$(PART_STAMPS)/6_final.sha,$(PART_STAMPS)/$(PART_ROUTED).sha flow/part_final.tcl \
  $(FLOW_COMMON) $(PART_SDC))

$(PART_FINAL) &: $(PART_DIR)/$(PART_ROUTED).odb $(PART_STAMPS)/6_final.sha
	$(call timed,$(PART_STAGE) $(OPENROAD_RUN) \
	  flow/part_final.tcl > $(PART_DIR)/logs/6_1_final_report.log 2>&1,final_report)

# GDS
# KLayout finds the LEFs of the technology file relative to the DEF's folder,
# and a DEF streamed with wrong paths loses its vias with only a warning. The
# SRAMs have no layout in the kit and stay empty cells.
PART_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PART_LEFS = $(PART_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PART_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PART_PLATFORM_DIR)/lef/fakeram_256x64.lef $(PART_PLATFORM_DIR)/lef/fakeram_32x46.lef
PART_CELL_GDS = $(foreach vt,L R SL,$(PART_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(call content_stamp,$(PART_STAMPS)/6_final_gds.sha,$(PART_STAMPS)/6_final.sha)

$(PART_DIR)/6_final.gds: $(PART_DIR)/6_final.def $(PART_STAMPS)/6_final_gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PART_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(PART_DIR)/klayout.lyt --lef-files $(PART_LEFS) --reference-dir $(PART_DIR)
	$(call timed,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=rbf_part \
	  -rd in_def=$(PART_DIR)/6_final.def -rd in_files="$(PART_CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(PART_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PART_DIR)/logs/6_2_gds.log 2>&1,gds)

# One session for each corner, from constraints without a driving cell
PART_VIEWS = $(PART_DIR)/rbf_part.lef $(foreach corner,slow typical fast,$(PART_DIR)/rbf_part_$(corner).lib)

$(call content_stamp,$(PART_STAMPS)/7_abstract.sha,$(PART_STAMPS)/6_final.sha flow/part_abstract.tcl \
  flow/kit.tcl flow/util.tcl $(PART_ABSTRACT_SDC))

$(PART_VIEWS) &: $(PART_FINAL) $(PART_STAMPS)/7_abstract.sha
	$(call timed,for corner in slow typical fast; do \
	  $(PART_STAGE) PART_SDC=$(PART_ABSTRACT_SDC) FLOW_ABSTRACT=1 ABSTRACT_CORNER=$$corner $(OPENROAD_RUN) \
	  flow/part_abstract.tcl > $(PART_DIR)/logs/7_abstract_$$corner.log 2>&1 || exit 1; \
	  done,abstract)

# Early views from the built tree, with estimated wires, let the top go on
# while the partition routes. The top then runs with make's -o for each view.
.PHONY: part-views-early
part-views-early: $(PART_DIR)/4_1_cts.odb flow/part_abstract.tcl $(PART_ABSTRACT_SDC)
	for corner in slow typical fast; do \
	  $(PART_STAGE) PART_SDC=$(PART_ABSTRACT_SDC) FLOW_ABSTRACT=1 ABSTRACT_CORNER=$$corner ABSTRACT_SOURCE=4_1_cts \
	  $(OPENROAD_RUN) flow/part_abstract.tcl > $(PART_DIR)/logs/7_abstract_early_$$corner.log 2>&1 || exit 1; \
	done

# TOP
TOP_STAGE = TOP_ROUTED=$(TOP_ROUTED) SYNTH_NETLIST=$(TOP_DIR)/1_synth.v TOP_SDC=$(TOP_SDC) STAGE_DIR=$(TOP_DIR) PART_DIR=$(PART_DIR)

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_2_scan.odb
top-place: $(TOP_DIR)/3_2_place.odb
top-cts: $(TOP_DIR)/4_1_cts.odb
top-global-route: $(TOP_DIR)/5_1_global_route.odb
top-route: $(TOP_DIR)/5_2_route.odb
top-final: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds

.PHONY: top-cts top-global-route top-route top-final

$(call content_stamp,$(TOP_STAMPS)/1_synth.sha,$(FLOW_RTL_FILES) flow/kahayan_rbf/config.mk $(TOP_SDC) \
  flow/cell_counts.awk,DONT_USE=$(FLOW_DONT_USE))

$(TOP_DIR)/1_synth.v: $(TOP_STAMPS)/1_synth.sha
	$(call timed,$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/kahayan_rbf/config.mk \
	  TOP_SDC=$(CURDIR)/$(TOP_SDC) clean_synth $(ORFS_WORK)/results/asap7/kahayan_rbf/base/1_2_yosys.v > $(TOP_DIR)/logs/1_synth.log 2>&1,synth)
	cp $(ORFS_WORK)/results/asap7/kahayan_rbf/base/1_2_yosys.v $@
	awk -f flow/cell_counts.awk $(ORFS_WORK)/reports/asap7/kahayan_rbf/base/synth_stat.txt \
	  | tee $(TOP_DIR)/reports/synth_cells.txt

$(call content_stamp,$(TOP_STAMPS)/2_2_scan.sha,$(TOP_STAMPS)/1_synth.sha flow/top_floorplan.tcl \
  flow/top_pdn.tcl flow/scan_swap.tcl flow/kit.tcl flow/util.tcl flow/checks.tcl $(TOP_SDC))

$(TOP_DIR)/2_2_scan.odb: $(TOP_DIR)/1_synth.v $(PART_DIR)/rbf_part.lef $(PART_DIR)/rbf_part_slow.lib \
  $(TOP_STAMPS)/2_2_scan.sha
	$(call timed,$(TOP_STAGE) $(OPENROAD_RUN) \
	  flow/top_floorplan.tcl > $(TOP_DIR)/logs/2_floorplan.log 2>&1,floorplan)

$(call content_stamp,$(TOP_STAMPS)/3_2_place.sha,$(TOP_STAMPS)/2_2_scan.sha flow/top_place.tcl \
  flow/scan_stitch.tcl $(FLOW_COMMON) $(TOP_SDC))

$(TOP_DIR)/3_2_place.odb: $(TOP_DIR)/2_2_scan.odb $(TOP_STAMPS)/3_2_place.sha
	$(call timed,$(TOP_STAGE) $(OPENROAD_RUN) \
	  flow/top_place.tcl > $(TOP_DIR)/logs/3_place.log 2>&1,place)

TOP_VIEWS = $(PART_DIR)/rbf_part_slow.lib $(PART_DIR)/rbf_part_fast.lib

$(call content_stamp,$(TOP_STAMPS)/4_1_cts.sha,$(TOP_STAMPS)/3_2_place.sha flow/top_cts.tcl \
  $(FLOW_COMMON) $(TOP_SDC))

$(TOP_DIR)/4_1_cts.odb: $(TOP_DIR)/3_2_place.odb $(TOP_VIEWS) $(TOP_STAMPS)/4_1_cts.sha
	$(call timed,$(TOP_STAGE) $(OPENROAD_RUN) \
	  flow/top_cts.tcl > $(TOP_DIR)/logs/4_1_cts.log 2>&1,cts)

$(call content_stamp,$(TOP_STAMPS)/5_1_global_route.sha,$(TOP_STAMPS)/4_1_cts.sha \
  flow/top_global_route.tcl $(FLOW_COMMON) $(TOP_SDC))

$(TOP_DIR)/5_1_global_route.odb: $(TOP_DIR)/4_1_cts.odb $(TOP_STAMPS)/5_1_global_route.sha
	$(call timed,$(TOP_STAGE) $(OPENROAD_RUN) \
	  flow/top_global_route.tcl > $(TOP_DIR)/logs/5_1_global_route.log 2>&1,global_route)

$(call content_stamp,$(TOP_STAMPS)/5_2_route.sha,$(TOP_STAMPS)/5_1_global_route.sha \
  flow/top_detailed_route.tcl flow/kit.tcl flow/util.tcl)

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_global_route.odb $(TOP_STAMPS)/5_2_route.sha
	$(call timed,$(TOP_STAGE) $(OPENROAD_RUN) \
	  flow/top_detailed_route.tcl > $(TOP_DIR)/logs/5_2_detailed_route.log 2>&1,detailed_route)

$(call content_stamp,$(TOP_STAMPS)/5_3_fill.sha,$(TOP_STAMPS)/5_2_route.sha flow/top_fill.tcl \
  flow/kit.tcl flow/checks.tcl)

$(TOP_DIR)/5_3_fill.odb: $(TOP_DIR)/5_2_route.odb $(TOP_STAMPS)/5_3_fill.sha
	$(call timed,$(TOP_STAGE) $(OPENROAD_RUN) \
	  flow/top_fill.tcl > $(TOP_DIR)/logs/5_3_fill.log 2>&1,fill)

# TIMING ECO
# As for the partition, with the top's port hold margins and a slew repair.
$(call content_stamp,$(TOP_STAMPS)/5_4_eco.sha,$(TOP_STAMPS)/5_3_fill.sha flow/extract.tcl flow/eco.tcl \
  flow/eco_parasitics.tcl flow/top_eco_margins.tcl $(FLOW_COMMON) $(TOP_SDC))

$(TOP_DIR)/5_4_eco.odb: $(TOP_DIR)/5_3_fill.odb $(TOP_STAMPS)/5_4_eco.sha
	$(call timed,$(TOP_STAGE) $(OPENROAD_RUN) \
	  flow/extract.tcl > $(TOP_DIR)/logs/5_4_extract.log 2>&1,extract)
	$(call timed,ECO_LEVEL=kahayan_rbf $(TOP_STAGE) $(OPENROAD_RUN) \
	  flow/eco.tcl > $(TOP_DIR)/logs/5_4_eco.log 2>&1,eco)

.PHONY: top-eco
top-eco: $(TOP_DIR)/5_4_eco.odb

# SLEW PATCH
# Load pins that the routes of the ECO left over the slew limit get a buffer
# each, and only the nets that they split are routed again.
$(call content_stamp,$(TOP_STAMPS)/5_5_patch.sha,$(TOP_STAMPS)/5_4_eco.sha flow/extract.tcl \
  flow/slew_patch.tcl flow/eco_parasitics.tcl flow/top_eco_margins.tcl $(FLOW_COMMON) $(TOP_SDC))

$(TOP_DIR)/5_5_patch.odb: $(TOP_DIR)/5_4_eco.odb $(TOP_STAMPS)/5_5_patch.sha
	$(call timed,EXTRACT_SOURCE=5_4_eco EXTRACT_SPEF=5_5_patch_before $(TOP_STAGE) $(OPENROAD_RUN) \
	  flow/extract.tcl > $(TOP_DIR)/logs/5_5_extract.log 2>&1,extract)
	$(call timed,$(TOP_STAGE) $(OPENROAD_RUN) \
	  flow/slew_patch.tcl > $(TOP_DIR)/logs/5_5_patch.log 2>&1,patch)

.PHONY: top-patch
top-patch: $(TOP_DIR)/5_5_patch.odb

# FLAT TIMING PATCH
# The top and the partition's routed views are timed flat in each mode and
# corner, as flat timing checks them, and the top mends the paths that come
# out short of the targets. Two sessions run at a time (about 6 GB each).
# Arguments: level folder, source stage, new stage, partition folder,
# extraction rules, and the release's folder or nothing.
define flat_patch
$(call timed,EXTRACT_SOURCE=$(2) EXTRACT_SPEF=$(2)_flat EXTRACT_NETLIST=1 EXTRACT_RULES=$(5) STAGE_DIR=$(1) \
  $(OPENROAD_RUN) flow/extract.tcl > $(1)/logs/$(3)_extract.log 2>&1,extract)
$(call timed,for mode in func shift; do \
  sessions=""; \
  for corner in slow fast; do \
    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/kahayan_rbf/$$mode.sdc \
    FLAT_NETLIST=$(1)/reports/$(2)_flat.v FLAT_SPEF=$(1)/reports/$(2)_flat.spef \
    FLAT_PARTITION_NETLIST=$(4)/6_final.v FLAT_PARTITION_SPEF=$(4)/rbf_part_$$corner.spef \
    FLAT_OUT=$(1)/reports/$(2)_flat_$${mode}_$$corner.txt $(if $(6),FLAT_LIBRARY_DIR=$(6)/lib) \
    FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) \
    sta -no_init -no_splash -exit flow/flat_paths.tcl > $(1)/logs/$(3)_$${mode}_$$corner.log 2>&1 & \
    sessions="$$sessions $$!"; \
  done; \
  for session in $$sessions; do wait $$session || exit 1; done; \
done,flat)
$(call timed,FLAT_SOURCE=$(2) FLAT_STAGE=$(3) FLAT_PART_DIR=$(4) STAGE_DIR=$(1) $(if $(6),RELEASE_DIR=$(6)) \
  TOP_SDC=$(TOP_SDC) $(OPENROAD_RUN) flow/flat_patch.tcl > $(1)/logs/$(3).log 2>&1,flat_patch)
endef

FLAT_PATCH_INPUTS = flow/extract.tcl flow/flat_paths.tcl flow/flat_patch.tcl flow/eco_parasitics.tcl \
  constraints/kahayan_rbf/func.sdc constraints/kahayan_rbf/shift.sdc

$(call content_stamp,$(TOP_STAMPS)/5_6_flat.sha,$(TOP_STAMPS)/5_5_patch.sha $(PART_STAMPS)/6_final.sha \
  $(FLAT_PATCH_INPUTS) $(FLOW_COMMON) $(TOP_SDC))

$(TOP_DIR)/5_6_flat.odb: $(TOP_DIR)/5_5_patch.odb $(PART_FINAL) $(TOP_STAMPS)/5_6_flat.sha
	$(call flat_patch,$(TOP_DIR),5_5_patch,5_6_flat,$(PART_DIR),$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules)

.PHONY: top-flat
top-flat: $(TOP_DIR)/5_6_flat.odb

# The routed database that the final stage takes: the flat patch's, or
# TOP_ROUTED=5_5_patch, 5_4_eco or 5_3_fill
TOP_ROUTED ?= 5_6_flat

TOP_FINAL = $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v \
  $(TOP_DIR)/6_final_slow.spef $(TOP_DIR)/6_final_fast.spef

$(call content_stamp,$(TOP_STAMPS)/6_final.sha,$(TOP_STAMPS)/$(TOP_ROUTED).sha flow/top_final.tcl \
  $(FLOW_COMMON) $(TOP_SDC))

$(TOP_FINAL) &: $(TOP_DIR)/$(TOP_ROUTED).odb $(TOP_STAMPS)/6_final.sha
	$(call timed,$(TOP_STAGE) $(OPENROAD_RUN) \
	  flow/top_final.tcl > $(TOP_DIR)/logs/6_1_final_report.log 2>&1,final_report)

# The partition's GDS is merged when it exists. Without it the top is
# streamed with the partitions as empty cells of their abstract, and the log
# says so.
TOP_PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
TOP_PART_GDS ?= $(PART_DIR)/6_final.gds
TOP_LEFS = $(TOP_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(TOP_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(TOP_PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PART_DIR)/rbf_part.lef
TOP_CELL_GDS = $(foreach vt,L R SL,$(TOP_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(call content_stamp,$(TOP_STAMPS)/6_final_gds.sha,$(TOP_STAMPS)/6_final.sha)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(TOP_STAMPS)/6_final_gds.sha
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_DIR)
	$(call timed,if [ -f $(TOP_PART_GDS) ]; then gds="$(TOP_CELL_GDS) $(TOP_PART_GDS)"; empty='fakeram.*'; \
	  else echo "no $(TOP_PART_GDS): rbf_part stays an empty cell"; gds="$(TOP_CELL_GDS)"; empty='fakeram.*|rbf_part'; fi; \
	  GDS_ALLOW_EMPTY="$$empty" klayout -zz -rd design_name=kahayan_rbf \
	  -rd in_def=$(TOP_DIR)/6_final.def -rd in_files="$$gds" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/6_2_gds.log 2>&1,gds)

# PICTURES
flow-images:
	for level in rbf_part kahayan_rbf rbf_part_eco kahayan_rbf_eco; do \
	  for stage in 2_2_scan 3_2_place 6_final; do \
	    if [ -f $(FLOW_BUILD)/$$level/$$stage.odb ]; then \
	      IMAGE_DB=$(FLOW_BUILD)/$$level/$$stage.odb IMAGE_PREFIX=$(CURDIR)/$(FLOW_BUILD)/$$level/$$stage \
	      QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/images.tcl \
	      > $(FLOW_BUILD)/$$level/logs/images.log 2>&1 || exit 1; \
	    fi; \
	  done; \
	done

flow-clean:
	rm -rf $(FLOW_BUILD)/rbf_part $(FLOW_BUILD)/kahayan_rbf $(FLOW_BUILD)/orfs

# STAMPS
# Dating every stamp to 1970 takes the databases in the build folder as built
# from the checkout. Use it once on a folder from before the stamps, and only
# when its databases are known to match.
.PHONY: flow-stamps-adopt stamps-check

flow-stamps-adopt:
	$(MAKE) --no-print-directory -s $(FLOW_STAMPS)
	touch -d @0 $(FLOW_STAMPS)

stamps-check:
	sh tests/stamps/run.sh build/stamps_check

# IR SOURCES
# Prints the [power] sources of signoff/kahayan_rbf.toml for the current top floorplan
.PHONY: power-sources
power-sources: $(TOP_DIR)/2_2_scan.odb
	@POWER_DATABASE=$(TOP_DIR)/2_2_scan.odb $(OPENROAD) -no_init -no_splash -exit scripts/power_sources.tcl \
	  | sed -n '/^# Generated/,$$p'
