THREADS ?= 2
SIGNOFF ?= signoff
PYTHON ?= /usr/bin/python3
OPENROAD ?= openroad
CFG_BUILD ?= build/cfg

# CONSTRAINTS FOR THE FLOW
PART_SDC = constraints/rbf_part/flow.sdc
PART_ABSTRACT_SDC = constraints/rbf_part/views.sdc
TOP_SDC = constraints/kahayan_rbf/flow.sdc
FLOW_THREADS = $(THREADS)

include $(sort $(wildcard flow/*.mk))

.PHONY: ci ci-lane lock bench-part bench-top mutants-top model-test part-early top-early floorplan-check floorplan-check-top \
  floorplan-check-fails

# SIGN-OFF CONFIGURATION
BENCH_CHECKS ?= lock,design,bench

# A lock with nothing to compare against counts as a failure.
lock:
	@mkdir -p $(CFG_BUILD)
	$(SIGNOFF) lock | tee $(CFG_BUILD)/lock.txt
	grep -q '^LOCK PASS' $(CFG_BUILD)/lock.txt

bench-part:
	$(SIGNOFF) run signoff/rbf_part.toml --only $(BENCH_CHECKS) -j $(THREADS) --out $(CFG_BUILD)/part_bench

bench-top:
	$(SIGNOFF) run signoff/kahayan_rbf.toml --only $(BENCH_CHECKS) -j $(THREADS) --out $(CFG_BUILD)/top_bench

# The top's draw takes mutants from every module, the partition's included.
mutants-top:
	$(SIGNOFF) run signoff/kahayan_rbf.toml --only mutants -j $(THREADS) --out $(CFG_BUILD)/top_mutants

# MODEL
model-test:
	$(PYTHON) -m unittest discover -s model/tests -t . -v

# EARLY CONSTRAINT CHECKS
PART_PLACED = $(FLOW_BUILD)/rbf_part/3_1_global_place.odb
TOP_SYNTH = $(FLOW_BUILD)/kahayan_rbf/1_synth.v

part-early: $(PART_PLACED)
	$(SIGNOFF) run signoff/rbf_part.toml --early $(PART_PLACED) -j $(THREADS) --out $(CFG_BUILD)/part_early

top-early: $(TOP_SYNTH)
	$(SIGNOFF) run signoff/kahayan_rbf.toml --early $(TOP_SYNTH) -j $(THREADS) --out $(CFG_BUILD)/top_early

# FLOORPLAN AND SCAN TARGETS
FLOORPLAN_CHECK = FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

floorplan-check: $(PART_PLACED)
	CHECK_LEVEL=rbf_part CHECK_DATABASE=$(PART_PLACED) \
	  CHECK_SETTINGS="$(wildcard flow/rbf_part/*.mk flow/part_*.tcl)" $(FLOORPLAN_CHECK)

# The top floorplan needs the partition's abstract, so this one runs outside CI.
TOP_PLACED = $(FLOW_BUILD)/kahayan_rbf/3_2_place.odb

floorplan-check-top: $(TOP_PLACED)
	CHECK_LEVEL=kahayan_rbf CHECK_DATABASE=$(TOP_PLACED) \
	  CHECK_SETTINGS="$(wildcard flow/kahayan_rbf/*.mk flow/top_*.tcl)" $(FLOORPLAN_CHECK)

# The bad floorplan has a lane pin on the south edge, two lanes swapped, a west bank in R0, a
# scan chain that ends short of its port and M7 as the top signal layer. The check must fail on
# each of them.
floorplan-check-fails:
	@mkdir -p $(CFG_BUILD)
	CHECK_LEVEL=rbf_part CHECK_DATABASE=tests/floorplan/bad_partition.def \
	  CHECK_SETTINGS=tests/floorplan/bad_partition.mk CHECK_PENDING=/dev/null \
	  $(FLOORPLAN_CHECK) > $(CFG_BUILD)/floorplan_bad.log 2>&1; test $$? -ne 0
	grep -q 'FAIL floorplan/rbf_part/pin_sides: .*lane_valid\[3\] on south, planned north' $(CFG_BUILD)/floorplan_bad.log
	grep -q 'FAIL floorplan/rbf_part/lane_order: lane 1 reaches east of lane 2' $(CFG_BUILD)/floorplan_bad.log
	grep -q 'FAIL floorplan/rbf_part/macros: .*u_odd0.* in R0, planned MY' $(CFG_BUILD)/floorplan_bad.log
	grep -q 'FAIL floorplan/rbf_part/routing_layers: .*sets .MAX_ROUTING_LAYER = M7.' $(CFG_BUILD)/floorplan_bad.log
	grep -q 'FAIL floorplan/rbf_part/scan_chains: .*chain 0 ends at no port after 2 flops' $(CFG_BUILD)/floorplan_bad.log
	@echo "floorplan check failed on every planted fault"

# CONTINUOUS INTEGRATION
# Three lanes run side by side: the sources, the partition's flow and the top's. The steps of a
# lane run in order, every one of them, and the last line counts them.
CI_SOURCE_STEPS = lock bench-part bench-top model-test floorplan-check-fails mutants-top
CI_PART_STEPS = part-ci part-early floorplan-check
CI_TOP_STEPS = top-synth top-early
CI_LOGS = $(CFG_BUILD)/ci

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory ci-lane CI_STEPS="$(CI_SOURCE_STEPS)" & \
	  $(MAKE) --no-print-directory ci-lane CI_STEPS="$(CI_PART_STEPS)" & \
	  $(MAKE) --no-print-directory ci-lane CI_STEPS="$(CI_TOP_STEPS)"; wait
	@cat $(CI_LOGS)/verdicts
	@passed=$$(grep -c '^PASS' $(CI_LOGS)/verdicts); failed=$$(grep -c '^FAIL' $(CI_LOGS)/verdicts); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-lane:
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	  if [ $$verdict = FAIL ]; then tail -n 15 $(CI_LOGS)/$$step.log | sed 's/^/    /'; fi; \
	  echo "$$verdict $$step" >> $(CI_LOGS)/verdicts; \
	done
