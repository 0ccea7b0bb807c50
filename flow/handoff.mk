# HAND-OFF
# The views for chip integration go to build/handoff/release from the
# kit-update ECO's final results, timed with the release's Liberty: these are
# the views of release 1.0. The frozen level's views go to
# build/handoff/frozen beside them. The ECO's folders hold the same file
# names as the frozen ones.
HANDOFF_BUILD ?= build/handoff
HANDOFF_RELEASE_PART_DIR ?= $(FLOW_BUILD)/rbf_part_eco
HANDOFF_RELEASE_TOP_DIR ?= $(FLOW_BUILD)/kahayan_rbf_eco
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# Set by make handoff for each level
HANDOFF_LEVEL ?= frozen
HANDOFF_PART ?= $(PART_DIR)
HANDOFF_TOP ?= $(TOP_DIR)
HANDOFF_LIBS ?= kit
HANDOFF_OUT = $(HANDOFF_BUILD)/$(HANDOFF_LEVEL)
HANDOFF_WORK = $(HANDOFF_OUT)/work

.PHONY: handoff handoff-level handoff-manifest handoff-fails

handoff:
	@$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=frozen HANDOFF_PART=$(PART_DIR) HANDOFF_TOP=$(TOP_DIR) \
	  HANDOFF_LIBS=kit
	@$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=release HANDOFF_PART=$(HANDOFF_RELEASE_PART_DIR) \
	  HANDOFF_TOP=$(HANDOFF_RELEASE_TOP_DIR) HANDOFF_LIBS=release

# COPIES
# Files taken as they are, each as SOURCE:VIEW. The kit has one set of
# extraction rules, so the top's typical SPEF is its slow one.
HANDOFF_TOP_COPIES = 6_final.gds:kahayan_rbf.gds 6_final.v:kahayan_rbf.v \
  6_final_slow.spef:kahayan_rbf_slow.spef 6_final_slow.spef:kahayan_rbf_typical.spef \
  6_final_fast.spef:kahayan_rbf_fast.spef
HANDOFF_PART_COPIES = 6_final.gds:rbf_part.gds 6_final.v:rbf_part.v rbf_part.lef:rbf_part.lef \
  $(foreach corner,$(HANDOFF_CORNERS),rbf_part_$(corner).lib:rbf_part_$(corner).lib \
  rbf_part_$(corner).spef:rbf_part_$(corner).spef)

handoff_source = $(word 1,$(subst :, ,$(1)))
handoff_view = $(word 2,$(subst :, ,$(1)))

# The flow's results are no prerequisites, because their stamps would rebuild
# the flow in a build folder that lacks them (as for release-caps). The list
# of their sizes and dates stands for them, and a missing one stops the
# hand-off.
HANDOFF_SOURCES = $(sort $(HANDOFF_TOP)/6_final.odb $(HANDOFF_PART)/6_final.odb \
  $(foreach copy,$(HANDOFF_TOP_COPIES),$(HANDOFF_TOP)/$(call handoff_source,$(copy))) \
  $(foreach copy,$(HANDOFF_PART_COPIES),$(HANDOFF_PART)/$(call handoff_source,$(copy))) \
  $(if $(filter release,$(HANDOFF_LIBS)),$(RELEASE_DIR)/release.tcl))
HANDOFF_SOURCE_LIST = $(HANDOFF_WORK)/sources.txt

define handoff_copy_rule
$(HANDOFF_OUT)/$(1)/$(call handoff_view,$(3)): $(HANDOFF_SOURCE_LIST)
	@mkdir -p $$(@D)
	cp $(2)/$(call handoff_source,$(3)) $$@
endef

$(foreach copy,$(HANDOFF_TOP_COPIES),$(eval $(call handoff_copy_rule,kahayan_rbf,$(HANDOFF_TOP),$(copy))))
$(foreach copy,$(HANDOFF_PART_COPIES),$(eval $(call handoff_copy_rule,rbf_part,$(HANDOFF_PART),$(copy))))

HANDOFF_COPIES = $(foreach copy,$(HANDOFF_TOP_COPIES),$(HANDOFF_OUT)/kahayan_rbf/$(call handoff_view,$(copy))) \
  $(foreach copy,$(HANDOFF_PART_COPIES),$(HANDOFF_OUT)/rbf_part/$(call handoff_view,$(copy)))

# SDC BY MODE
# The sign-off SDC of each mode, read on the final database, with its
# reference registers named and the chip's own settings left out
HANDOFF_RUN = FLOW_DIR=flow FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) HANDOFF_LIBS=$(HANDOFF_LIBS) \
  RELEASE_DIR=$(RELEASE_DIR) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
HANDOFF_SCRIPTS = flow/handoff_kit.tcl flow/kit.tcl $(HANDOFF_SOURCE_LIST)
HANDOFF_SDCS = $(foreach design,kahayan_rbf rbf_part,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(design)/$(design)_$(mode).sdc))

$(HANDOFF_OUT)/kahayan_rbf/kahayan_rbf_%.sdc: constraints/kahayan_rbf/%.sdc flow/handoff_sdc.tcl $(HANDOFF_SCRIPTS)
	HANDOFF_DB=$(HANDOFF_TOP)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP)/6_final_CORNER.spef HANDOFF_PART_DIR=$(HANDOFF_PART) \
	  HANDOFF_SDC=$< HANDOFF_OUTPUT=$@ $(HANDOFF_RUN) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/kahayan_rbf_$*_sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/kahayan_rbf_$*_sdc.log; exit 1; }

$(HANDOFF_OUT)/rbf_part/rbf_part_%.sdc: constraints/rbf_part/%.sdc flow/handoff_sdc.tcl $(HANDOFF_SCRIPTS)
	HANDOFF_DB=$(HANDOFF_PART)/6_final.odb HANDOFF_SPEF=$(HANDOFF_PART)/rbf_part_CORNER.spef \
	  HANDOFF_SDC=$< HANDOFF_OUTPUT=$@ $(HANDOFF_RUN) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/rbf_part_$*_sdc.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/rbf_part_$*_sdc.log; exit 1; }

# TOP VIEWS
# One session for each corner, from the functional hand-off SDC, which has no
# driving cell. The slow session also writes the LEF.
HANDOFF_TOP_VIEWS = $(HANDOFF_OUT)/kahayan_rbf/kahayan_rbf.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/kahayan_rbf/kahayan_rbf_$(corner).lib)

$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_OUT)/kahayan_rbf/kahayan_rbf_func.sdc flow/top_abstract.tcl $(HANDOFF_SCRIPTS)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_DESIGN=kahayan_rbf HANDOFF_OUT=$(HANDOFF_OUT)/kahayan_rbf HANDOFF_WORK=$(HANDOFF_WORK) \
	    HANDOFF_DB=$(HANDOFF_TOP)/6_final.odb HANDOFF_SPEF=$(HANDOFF_TOP)/6_final_CORNER.spef \
	    HANDOFF_PART_DIR=$(HANDOFF_PART) HANDOFF_SDC=$< $(HANDOFF_RUN) flow/top_abstract.tcl \
	    > $(HANDOFF_WORK)/kahayan_rbf_$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF_WORK)/kahayan_rbf_$$corner.log; exit 1; }; \
	done

HANDOFF_VIEWS = $(HANDOFF_COPIES) $(HANDOFF_TOP_VIEWS) $(HANDOFF_SDCS)

# ONE LEVEL
# A view that fails to build leaves the level without a manifest, so that an
# older file of that name is never handed over.
handoff-level:
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_OUT)/kahayan_rbf $(HANDOFF_OUT)/rbf_part
	@rm -f $(HANDOFF_OUT)/MANIFEST
	@status=0; for file in $(HANDOFF_SOURCES); do \
	  test -s $$file || { echo "FAIL handoff/$(HANDOFF_LEVEL)/source: no $$file"; status=1; }; \
	done; exit $$status
	@stat -L -c '%n %s %Y' $(HANDOFF_SOURCES) > $(HANDOFF_SOURCE_LIST).new
	@if cmp -s $(HANDOFF_SOURCE_LIST).new $(HANDOFF_SOURCE_LIST); then rm $(HANDOFF_SOURCE_LIST).new; \
	  else mv $(HANDOFF_SOURCE_LIST).new $(HANDOFF_SOURCE_LIST); fi
	@$(MAKE) --no-print-directory $(HANDOFF_VIEWS) \
	  || { echo "FAIL handoff/$(HANDOFF_LEVEL)/build: see the logs in $(HANDOFF_WORK)"; exit 1; }
	@$(MAKE) --no-print-directory handoff-manifest

# MANIFEST
# Every view must be there and not empty, and the top's GDS must hold the
# partition's layout. The manifest reads with sha256sum -c in the level's
# folder.
HANDOFF_GDS_CHECK = klayout -zz -r flow/handoff_gds.py

handoff-manifest:
	@rm -f $(HANDOFF_OUT)/MANIFEST
	@status=0; for view in $(patsubst $(HANDOFF_OUT)/%,%,$(HANDOFF_VIEWS)); do \
	  test -s $(HANDOFF_OUT)/$$view || { echo "FAIL handoff/$(HANDOFF_LEVEL)/view: no $$view"; status=1; }; \
	done; \
	$(HANDOFF_GDS_CHECK) -rd gds=$(HANDOFF_OUT)/kahayan_rbf/kahayan_rbf.gds -rd design=kahayan_rbf -rd merged=rbf_part \
	  || status=1; \
	$(HANDOFF_GDS_CHECK) -rd gds=$(HANDOFF_OUT)/rbf_part/rbf_part.gds -rd design=rbf_part -rd merged= || status=1; \
	exit $$status
	@{ echo "# level $(HANDOFF_LEVEL), from $(HANDOFF_PART) and $(HANDOFF_TOP)"; \
	  echo "# commit $$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ', with uncommitted changes')"; \
	  cd $(HANDOFF_OUT) && sha256sum $(patsubst $(HANDOFF_OUT)/%,%,$(HANDOFF_VIEWS)); } > $(HANDOFF_OUT)/MANIFEST.new
	@mv $(HANDOFF_OUT)/MANIFEST.new $(HANDOFF_OUT)/MANIFEST
	@echo "PASS handoff/$(HANDOFF_LEVEL): $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_OUT), listed in MANIFEST"
