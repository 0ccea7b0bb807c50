# KIT RELEASE
RELEASE_DIR ?= build/release
RELEASE_KIT = $(FLOW_HOME)/platforms/asap7
RELEASE_GENERATOR = $(PYTHON) flow/release_kit.py --kit $(RELEASE_KIT) --kit-script flow/kit.tcl \
  --jobs $(FLOW_THREADS)

.PHONY: release-kit release-kit-fails release-caps

release-kit: $(RELEASE_DIR)/release.tcl

# The generator writes release.tcl last, and only once its own check has passed.
$(RELEASE_DIR)/release.tcl: flow/release_kit.py flow/kit.tcl
	$(RELEASE_GENERATOR) build --out $(RELEASE_DIR)

# PLANTED FAULTS
# A release of two libraries is built and then spoiled: the SS SLVT SEQ library is put back as
# the kit has it, BUFx2 goes from the SS RVT INVBUF library, the rules are the kit's own with one
# M1 resistance changed, and setRC.tcl gets a new M2 resistance.
RELEASE_BAD = $(CHECKS_BUILD)/release_bad
RELEASE_BAD_LIBRARIES = --libraries INVBUF_RVT_SS SEQ_SLVT_SS

release-kit-fails:
	rm -rf $(RELEASE_BAD) && mkdir -p $(RELEASE_BAD)
	$(RELEASE_GENERATOR) build $(RELEASE_BAD_LIBRARIES) --out $(RELEASE_BAD) > $(RELEASE_BAD)/build.log 2>&1
	cp $(RELEASE_KIT)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib $(RELEASE_BAD)/lib/
	sed -i '/cell (BUFx2_ASAP7_75t_R)/,/^  }/d' $(RELEASE_BAD)/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib
	sed '0,/^0 0 0 0.031287$$/s//0 0 0 0.0313/' $(RELEASE_KIT)/rcx_patterns.rules > $(RELEASE_BAD)/rcx_patterns.rules
	sed -i 's/-layer M2 -resistance [^ ]*/-layer M2 -resistance 0.05/' $(RELEASE_BAD)/setRC.tcl
	$(RELEASE_GENERATOR) check $(RELEASE_BAD_LIBRARIES) --release $(RELEASE_BAD) > $(RELEASE_BAD)/check.log 2>&1; \
	  test $$? -ne 0
	grep -q '^FAIL release/liberty_withdrawn: .* (33): DFFASRHQNx1_ASAP7_75t_SL in' $(RELEASE_BAD)/check.log
	grep -q '^FAIL release/liberty_kept: kept cells lost (1): BUFx2_ASAP7_75t_R in' $(RELEASE_BAD)/check.log
	grep -q '^FAIL release/rules_resistance: .* (1): line 15 (M1 RESOVER)' $(RELEASE_BAD)/check.log
	grep -q '^FAIL release/rules_scaled: .* (7): M1, M2, M3, M4, M5' $(RELEASE_BAD)/check.log
	grep -q '^FAIL release/rc: .* (1): -layer M2 resistance changed' $(RELEASE_BAD)/check.log
	grep -q '^RELEASE CHECK FAIL' $(RELEASE_BAD)/check.log
	@echo "release check failed on every planted fault"

# CAPACITANCE
# The routed partition is extracted with the kit's rules, the release's, and rules with only
# M1-M3 or only M4-M7 scaled. Extraction is linear in the rules but for the 0.1 fF coupling
# threshold, so each single-group run less the kit's run gives that group's share. The database
# is not a prerequisite, since make would otherwise rebuild the partition.
RELEASE_CAPS_DB ?= $(PART_DIR)/6_final.odb
RELEASE_CAPS = $(RELEASE_DIR)/caps

release-caps: $(RELEASE_DIR)/release.tcl flow/release_caps.tcl
	@test -f $(RELEASE_CAPS_DB) || { echo "FAIL release/caps: no database $(RELEASE_CAPS_DB)"; exit 1; }
	mkdir -p $(RELEASE_CAPS)
	cp $(RELEASE_KIT)/rcx_patterns.rules $(RELEASE_CAPS)/kit.rules
	cp $(RELEASE_DIR)/rcx_patterns.rules $(RELEASE_CAPS)/release.rules
	$(RELEASE_GENERATOR) rules --scale m1_m3 --out $(RELEASE_CAPS)/m1_m3.rules
	$(RELEASE_GENERATOR) rules --scale m4_m7 --out $(RELEASE_CAPS)/m4_m7.rules
	for rules in kit release m1_m3 m4_m7; do \
	  CAPS_DB=$(RELEASE_CAPS_DB) CAPS_RULES=$(RELEASE_CAPS)/$$rules.rules CAPS_SPEF=$(RELEASE_CAPS)/$$rules.spef \
	    $(OPENROAD_RUN) flow/release_caps.tcl > $(RELEASE_CAPS)/$$rules.log 2>&1 \
	    || { tail -5 $(RELEASE_CAPS)/$$rules.log; echo "FAIL release/caps: extraction with $$rules.rules"; exit 1; }; \
	done
	$(RELEASE_GENERATOR) caps --caps $(RELEASE_CAPS) > $(RELEASE_CAPS)/caps.txt; status=$$?; \
	  cat $(RELEASE_CAPS)/caps.txt; exit $$status
