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
ORFS_WORK = $(CURDIR)/$(FLOW_BUILD)/orfs

# Partition height from the block plan, and the band above the history banks
PART_HEIGHT ?= 240
PART_NORTH_BAND ?= 40

FLOW_RTL_FILES = $(filter-out %_tb.v,$(wildcard $(FLOW_RTL)/*.v))

# The platform bars *x1p* and *xp*. The kit update also withdraws the other
# fractional drives and every SLVT sequential cell. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* *x2p*_ASAP7* *x5p*_ASAP7* *x6p*_ASAP7* *x9p*_ASAP7* \
  SDF* ICG* DFFHQx4* DFF*_SL DHL*_SL DLL*_SL

ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(FLOW_THREADS) RTL_DIR=$(CURDIR)/$(FLOW_RTL) DONT_USE_CELLS="$(FLOW_DONT_USE)"

OPENROAD_RUN = FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) \
  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

# Appends the stage's wall time in seconds to its level's times.txt
define timed
	@mkdir -p $(dir $@)logs $(dir $@)reports
	@start=$$(date +%s); $(1) || { tail -20 $(dir $@)logs/*$(2)*.log; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start ))" >> $(dir $@)times.txt
endef

.PHONY: part-synth part-floorplan part-global-place part-place part-ci part-abstract
.PHONY: top-synth top-floorplan top-place flow-images flow-clean

# PARTITION
part-synth: $(PART_DIR)/1_synth.v
part-floorplan: $(PART_DIR)/2_2_scan.odb
part-global-place: $(PART_DIR)/3_1_global_place.odb
part-place: $(PART_DIR)/3_2_place.odb
part-abstract: $(PART_DIR)/rbf_part.lef $(PART_DIR)/rbf_part_slow.lib $(PART_DIR)/rbf_part_fast.lib
part-ci: part-global-place

$(PART_DIR)/1_synth.v: $(FLOW_RTL_FILES) flow/rbf_part/config.mk $(PART_SDC)
	$(call timed,$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/rbf_part/config.mk \
	  PART_SDC=$(CURDIR)/$(PART_SDC) clean_synth $(ORFS_WORK)/results/asap7/rbf_part/base/1_2_yosys.v > $(PART_DIR)/logs/1_synth.log 2>&1,synth)
	cp $(ORFS_WORK)/results/asap7/rbf_part/base/1_2_yosys.v $@
	awk -f flow/cell_counts.awk $(ORFS_WORK)/reports/asap7/rbf_part/base/synth_stat.txt \
	  | tee $(PART_DIR)/reports/synth_cells.txt

PART_STAGE = SYNTH_NETLIST=$(PART_DIR)/1_synth.v PART_SDC=$(PART_SDC) STAGE_DIR=$(PART_DIR) \
  PART_HEIGHT=$(PART_HEIGHT) PART_NORTH_BAND=$(PART_NORTH_BAND)

$(PART_DIR)/2_2_scan.odb: $(PART_DIR)/1_synth.v flow/part_floorplan.tcl flow/part_pdn.tcl \
  flow/scan_swap.tcl flow/kit.tcl flow/util.tcl flow/checks.tcl
	$(call timed,$(PART_STAGE) $(OPENROAD_RUN) \
	  flow/part_floorplan.tcl > $(PART_DIR)/logs/2_floorplan.log 2>&1,floorplan)

FLOW_COMMON = flow/kit.tcl flow/util.tcl flow/checks.tcl flow/report.tcl

$(PART_DIR)/3_1_global_place.odb: $(PART_DIR)/2_2_scan.odb flow/part_global_place.tcl \
  flow/scan_stitch.tcl $(FLOW_COMMON) $(PART_SDC)
	$(call timed,$(PART_STAGE) $(OPENROAD_RUN) \
	  flow/part_global_place.tcl > $(PART_DIR)/logs/3_1_global_place.log 2>&1,global_place)

$(PART_DIR)/3_2_place.odb: $(PART_DIR)/3_1_global_place.odb flow/part_place.tcl $(FLOW_COMMON) \
  $(PART_SDC)
	$(call timed,$(PART_STAGE) $(OPENROAD_RUN) \
	  flow/part_place.tcl > $(PART_DIR)/logs/3_2_detailed_place.log 2>&1,detailed_place)

# One session for each corner, from constraints without a driving cell
$(PART_DIR)/rbf_part.lef $(PART_DIR)/rbf_part_slow.lib $(PART_DIR)/rbf_part_fast.lib &: \
  $(PART_DIR)/3_2_place.odb flow/part_abstract.tcl $(PART_ABSTRACT_SDC)
	$(call timed,for corner in slow fast; do \
	  $(PART_STAGE) PART_SDC=$(PART_ABSTRACT_SDC) FLOW_ABSTRACT=1 ABSTRACT_CORNER=$$corner $(OPENROAD_RUN) \
	  flow/part_abstract.tcl > $(PART_DIR)/logs/4_abstract_$$corner.log 2>&1 || exit 1; \
	  done,abstract)

# TOP
TOP_STAGE = SYNTH_NETLIST=$(TOP_DIR)/1_synth.v TOP_SDC=$(TOP_SDC) STAGE_DIR=$(TOP_DIR) PART_DIR=$(PART_DIR)

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_2_scan.odb
top-place: $(TOP_DIR)/3_2_place.odb

$(TOP_DIR)/1_synth.v: $(FLOW_RTL_FILES) flow/kahayan_rbf/config.mk $(TOP_SDC)
	$(call timed,$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/kahayan_rbf/config.mk \
	  TOP_SDC=$(CURDIR)/$(TOP_SDC) clean_synth $(ORFS_WORK)/results/asap7/kahayan_rbf/base/1_2_yosys.v > $(TOP_DIR)/logs/1_synth.log 2>&1,synth)
	cp $(ORFS_WORK)/results/asap7/kahayan_rbf/base/1_2_yosys.v $@
	awk -f flow/cell_counts.awk $(ORFS_WORK)/reports/asap7/kahayan_rbf/base/synth_stat.txt \
	  | tee $(TOP_DIR)/reports/synth_cells.txt

$(TOP_DIR)/2_2_scan.odb: $(TOP_DIR)/1_synth.v $(PART_DIR)/rbf_part.lef $(PART_DIR)/rbf_part_slow.lib \
  flow/top_floorplan.tcl flow/top_pdn.tcl flow/scan_swap.tcl flow/kit.tcl flow/util.tcl flow/checks.tcl
	$(call timed,$(TOP_STAGE) $(OPENROAD_RUN) \
	  flow/top_floorplan.tcl > $(TOP_DIR)/logs/2_floorplan.log 2>&1,floorplan)

$(TOP_DIR)/3_2_place.odb: $(TOP_DIR)/2_2_scan.odb flow/top_place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) \
  $(TOP_SDC)
	$(call timed,$(TOP_STAGE) $(OPENROAD_RUN) \
	  flow/top_place.tcl > $(TOP_DIR)/logs/3_place.log 2>&1,place)

# PICTURES
flow-images:
	for level in rbf_part kahayan_rbf; do \
	  for stage in 2_2_scan 3_2_place; do \
	    if [ -f $(FLOW_BUILD)/$$level/$$stage.odb ]; then \
	      IMAGE_DB=$(FLOW_BUILD)/$$level/$$stage.odb IMAGE_PREFIX=$(CURDIR)/$(FLOW_BUILD)/$$level/$$stage \
	      QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/images.tcl \
	      > $(FLOW_BUILD)/$$level/logs/images.log 2>&1 || exit 1; \
	    fi; \
	  done; \
	done

flow-clean:
	rm -rf $(FLOW_BUILD)/rbf_part $(FLOW_BUILD)/kahayan_rbf $(FLOW_BUILD)/orfs
