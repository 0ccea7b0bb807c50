# KIT UPDATE ECO
# One ECO round on the frozen routed database of each level, timed with the
# kit release's Liberty and extracted with its rules. The top takes the
# partition's new views.
RELEASE_DIR ?= build/release
PART_ECO_DIR = $(FLOW_BUILD)/rbf_part_eco
TOP_ECO_DIR = $(FLOW_BUILD)/kahayan_rbf_eco
PART_ECO_STAMPS = $(PART_ECO_DIR)/.stamps
TOP_ECO_STAMPS = $(TOP_ECO_DIR)/.stamps

# FROZEN INPUTS
# A frozen database is a prerequisite only while it is missing, so that an
# existing one is read as it is and never rebuilt from here. The stamps take
# it, and the release that release-kit writes as a whole, by content. The
# hashes are taken only when a stamp of this file is brought up to date.
PART_FROZEN = $(PART_DIR)/6_final.odb
TOP_FROZEN = $(TOP_DIR)/6_final.odb
frozen_if_missing = $(if $(wildcard $(1)),,$(1))
PART_FROZEN_HASH = $(firstword $(shell sha256sum $(PART_FROZEN)))
TOP_FROZEN_HASH = $(firstword $(shell sha256sum $(TOP_FROZEN)))
RELEASE_HASH = $(firstword $(shell cat $(RELEASE_DIR)/rcx_patterns.rules $(RELEASE_DIR)/setRC.tcl \
  $(RELEASE_DIR)/withdrawn.txt $(RELEASE_DIR)/lib/*.lib | sha256sum))

KIT_ECO_COMMON = $(RELEASE_DIR)/release.tcl flow/kit_eco_report.tcl flow/eco_parasitics.tcl $(FLOW_COMMON)

# One GDS from a level's final DEF: design, folder, LEFs, cell layouts and the
# cells that may stay empty
define kit_eco_gds
python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
  --output $(2)/klayout.lyt --lef-files $(3) --reference-dir $(2)
$(call timed,GDS_ALLOW_EMPTY='$(5)' klayout -zz -rd design_name=$(1) \
  -rd in_def=$(2)/6_final.def -rd in_files="$(4)" -rd seal_file= \
  -rd out_file=$(2)/6_final.gds -rd tech_file=$(2)/klayout.lyt -rd layer_map= \
  -r $(FLOW_HOME)/util/def2stream.py > $(2)/logs/6_2_gds.log 2>&1,gds)
endef

# Instances changed against the frozen level, which must stay under 6%
define kit_eco_count
COUNT_LEVEL=$(1) COUNT_FROZEN=$(2)/6_final.def COUNT_ECO=$(3)/6_final.def \
  tclsh flow/kit_eco_count.tcl > $(3)/reports/kit_eco_count.log; status=$$?; \
  cat $(3)/reports/kit_eco_count.log; test $$status -eq 0 && mv $(3)/reports/kit_eco_count.log $(3)/reports/kit_eco_count.txt
endef

.PHONY: part-kit-eco top-kit-eco kit-eco-count-fails

# PARTITION
PART_ECO_STAGE = ECO_LEVEL=rbf_part FROZEN_DIR=$(PART_DIR) STAGE_DIR=$(PART_ECO_DIR) RELEASE_DIR=$(RELEASE_DIR) \
  PART_SDC=$(PART_SDC)
PART_ECO_FINAL = $(PART_ECO_DIR)/6_final.odb $(PART_ECO_DIR)/6_final.def $(PART_ECO_DIR)/6_final.v \
  $(foreach corner,slow typical fast,$(PART_ECO_DIR)/rbf_part_$(corner).spef)
PART_ECO_VIEWS = $(PART_ECO_DIR)/rbf_part.lef $(foreach corner,slow typical fast,$(PART_ECO_DIR)/rbf_part_$(corner).lib)

part-kit-eco: $(PART_ECO_DIR)/6_final.gds $(PART_ECO_VIEWS) $(PART_ECO_DIR)/reports/kit_eco_count.txt

$(call content_stamp,$(PART_ECO_STAMPS)/5_kit_eco.sha,flow/kit_eco_extract.tcl flow/kit_eco.tcl $(KIT_ECO_COMMON) \
  $(PART_SDC),FROZEN=$$(PART_FROZEN_HASH) RELEASE=$$(RELEASE_HASH))

$(PART_ECO_DIR)/5_kit_eco.odb: $(PART_ECO_STAMPS)/5_kit_eco.sha $(call frozen_if_missing,$(PART_FROZEN))
	$(call timed,$(PART_ECO_STAGE) $(OPENROAD_RUN) \
	  flow/kit_eco_extract.tcl > $(PART_ECO_DIR)/logs/5_1_extract.log 2>&1,extract)
	$(call timed,$(PART_ECO_STAGE) $(OPENROAD_RUN) \
	  flow/kit_eco.tcl > $(PART_ECO_DIR)/logs/5_2_kit_eco.log 2>&1,kit_eco)

$(call content_stamp,$(PART_ECO_STAMPS)/6_final.sha,$(PART_ECO_STAMPS)/5_kit_eco.sha flow/kit_eco_final.tcl \
  $(KIT_ECO_COMMON) $(PART_SDC))

$(PART_ECO_FINAL) &: $(PART_ECO_DIR)/5_kit_eco.odb $(PART_ECO_STAMPS)/6_final.sha
	$(call timed,$(PART_ECO_STAGE) $(OPENROAD_RUN) \
	  flow/kit_eco_final.tcl > $(PART_ECO_DIR)/logs/6_1_final.log 2>&1,final)

$(call content_stamp,$(PART_ECO_STAMPS)/6_final_gds.sha,$(PART_ECO_STAMPS)/6_final.sha)

$(PART_ECO_DIR)/6_final.gds: $(PART_ECO_DIR)/6_final.def $(PART_ECO_STAMPS)/6_final_gds.sha
	$(call kit_eco_gds,rbf_part,$(PART_ECO_DIR),$(PART_LEFS),$(PART_CELL_GDS),fakeram.*)

# The views are written as the frozen flow writes them. The top's database
# holds the frozen abstract, so the new one must equal it.
$(call content_stamp,$(PART_ECO_STAMPS)/7_abstract.sha,$(PART_ECO_STAMPS)/6_final.sha flow/part_abstract.tcl \
  flow/kit.tcl flow/util.tcl $(PART_ABSTRACT_SDC))

$(PART_ECO_VIEWS) &: $(PART_ECO_FINAL) $(PART_ECO_STAMPS)/7_abstract.sha
	$(call timed,for corner in slow typical fast; do \
	  $(PART_ECO_STAGE) PART_SDC=$(PART_ABSTRACT_SDC) FLOW_ABSTRACT=1 ABSTRACT_CORNER=$$corner $(OPENROAD_RUN) \
	  flow/part_abstract.tcl > $(PART_ECO_DIR)/logs/7_abstract_$$corner.log 2>&1 || exit 1; \
	  done,abstract)
	cmp $(PART_DIR)/rbf_part.lef $(PART_ECO_DIR)/rbf_part.lef || { rm $(PART_ECO_DIR)/rbf_part.lef; exit 1; }

$(call content_stamp,$(PART_ECO_STAMPS)/8_count.sha,$(PART_ECO_STAMPS)/6_final.sha flow/kit_eco_count.tcl \
  scripts/results.tcl)

$(PART_ECO_DIR)/reports/kit_eco_count.txt: $(PART_ECO_DIR)/6_final.def $(PART_ECO_STAMPS)/8_count.sha
	@$(call kit_eco_count,rbf_part,$(PART_DIR),$(PART_ECO_DIR))

# TOP
TOP_ECO_STAGE = ECO_LEVEL=kahayan_rbf FROZEN_DIR=$(TOP_DIR) STAGE_DIR=$(TOP_ECO_DIR) RELEASE_DIR=$(RELEASE_DIR) \
  PART_ECO_DIR=$(PART_ECO_DIR) TOP_SDC=$(TOP_SDC)
TOP_ECO_FINAL = $(TOP_ECO_DIR)/6_final.odb $(TOP_ECO_DIR)/6_final.def $(TOP_ECO_DIR)/6_final.v \
  $(TOP_ECO_DIR)/6_final_slow.spef $(TOP_ECO_DIR)/6_final_fast.spef
TOP_ECO_LEFS = $(filter-out $(PART_DIR)/rbf_part.lef,$(TOP_LEFS)) $(PART_ECO_DIR)/rbf_part.lef

top-kit-eco: $(TOP_ECO_DIR)/6_final.gds $(TOP_ECO_DIR)/reports/kit_eco_count.txt

$(call content_stamp,$(TOP_ECO_STAMPS)/5_kit_eco.sha,$(PART_ECO_STAMPS)/7_abstract.sha flow/kit_eco_extract.tcl \
  flow/kit_eco.tcl $(KIT_ECO_COMMON) $(TOP_SDC),FROZEN=$$(TOP_FROZEN_HASH) RELEASE=$$(RELEASE_HASH))

$(TOP_ECO_DIR)/5_kit_eco.odb: $(PART_ECO_VIEWS) $(TOP_ECO_STAMPS)/5_kit_eco.sha $(call frozen_if_missing,$(TOP_FROZEN))
	$(call timed,$(TOP_ECO_STAGE) $(OPENROAD_RUN) \
	  flow/kit_eco_extract.tcl > $(TOP_ECO_DIR)/logs/5_1_extract.log 2>&1,extract)
	$(call timed,$(TOP_ECO_STAGE) $(OPENROAD_RUN) \
	  flow/kit_eco.tcl > $(TOP_ECO_DIR)/logs/5_2_kit_eco.log 2>&1,kit_eco)

# The top's paths that flat timing on the release's views finds short are
# mended as in the frozen flow, on the partition's ECO views.
$(call content_stamp,$(TOP_ECO_STAMPS)/5_kit_flat.sha,$(TOP_ECO_STAMPS)/5_kit_eco.sha $(PART_ECO_STAMPS)/7_abstract.sha \
  $(FLAT_PATCH_INPUTS) $(KIT_ECO_COMMON) $(TOP_SDC))

$(TOP_ECO_DIR)/5_kit_flat.odb: $(TOP_ECO_DIR)/5_kit_eco.odb $(PART_ECO_FINAL) $(TOP_ECO_STAMPS)/5_kit_flat.sha
	$(call flat_patch,$(TOP_ECO_DIR),5_kit_eco,5_kit_flat,$(PART_ECO_DIR),$(RELEASE_DIR)/rcx_patterns.rules,$(RELEASE_DIR))

$(call content_stamp,$(TOP_ECO_STAMPS)/6_final.sha,$(TOP_ECO_STAMPS)/5_kit_flat.sha flow/kit_eco_final.tcl \
  $(KIT_ECO_COMMON) $(TOP_SDC))

$(TOP_ECO_FINAL) &: $(TOP_ECO_DIR)/5_kit_flat.odb $(TOP_ECO_STAMPS)/6_final.sha
	$(call timed,KIT_ROUTED=5_kit_flat $(TOP_ECO_STAGE) $(OPENROAD_RUN) \
	  flow/kit_eco_final.tcl > $(TOP_ECO_DIR)/logs/6_1_final.log 2>&1,final)

# The partition's new layout is merged
$(call content_stamp,$(TOP_ECO_STAMPS)/6_final_gds.sha,$(TOP_ECO_STAMPS)/6_final.sha)

$(TOP_ECO_DIR)/6_final.gds: $(TOP_ECO_DIR)/6_final.def $(PART_ECO_DIR)/6_final.gds $(TOP_ECO_STAMPS)/6_final_gds.sha
	$(call kit_eco_gds,kahayan_rbf,$(TOP_ECO_DIR),$(TOP_ECO_LEFS),$(TOP_CELL_GDS) $(PART_ECO_DIR)/6_final.gds,fakeram.*)

$(call content_stamp,$(TOP_ECO_STAMPS)/8_count.sha,$(TOP_ECO_STAMPS)/6_final.sha flow/kit_eco_count.tcl \
  scripts/results.tcl)

$(TOP_ECO_DIR)/reports/kit_eco_count.txt: $(TOP_ECO_DIR)/6_final.def $(TOP_ECO_STAMPS)/8_count.sha
	@$(call kit_eco_count,kahayan_rbf,$(TOP_DIR),$(TOP_ECO_DIR))

# PLANTED FAULTS
# Against the frozen DEF itself the count passes. The changed DEF adds one
# buffer, removes another, swaps one gate's Vt, upsizes an inverter and moves
# a gate: 5 of 11 instances, while its new fill does not count.
kit-eco-count-fails:
	@mkdir -p $(CHECKS_BUILD)
	COUNT_LEVEL=rbf_part COUNT_FROZEN=tests/cases/checks/kit_eco_frozen.def \
	  COUNT_ECO=tests/cases/checks/kit_eco_frozen.def CHECK_PENDING=/dev/null \
	  tclsh flow/kit_eco_count.tcl > $(CHECKS_BUILD)/kit_eco_count_same.log 2>&1
	grep -q 'PASS kit_eco/rbf_part/changed: 0 of 11 instances' $(CHECKS_BUILD)/kit_eco_count_same.log
	COUNT_LEVEL=rbf_part COUNT_FROZEN=tests/cases/checks/kit_eco_frozen.def \
	  COUNT_ECO=tests/cases/checks/kit_eco_changed.def CHECK_PENDING=/dev/null \
	  tclsh flow/kit_eco_count.tcl > $(CHECKS_BUILD)/kit_eco_count_bad.log 2>&1; test $$? -ne 0
	grep -q 'FAIL kit_eco/rbf_part/changed: 5 of 11 instances changed (45.455%)' $(CHECKS_BUILD)/kit_eco_count_bad.log
	grep -q 'NOTE kit_eco/rbf_part/kinds: 1 added, 1 removed, 2 resized (1 Vt swaps), 1 moved' \
	  $(CHECKS_BUILD)/kit_eco_count_bad.log
	@echo "change count failed on the planted changes"

checks-fails: kit-eco-count-fails
