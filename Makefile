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

.PHONY: ci ci-lane lock bench-part bench-top coverage-top mutants-top model-test ready-wrap reset-phase lane-frontend part-early top-early floorplan-check floorplan-check-top \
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

coverage-top:
	$(SIGNOFF) run signoff/kahayan_rbf.toml --only coverage -j $(THREADS) --out $(CFG_BUILD)/top_coverage

# The top's draw takes mutants from every module, the partition's included.
mutants-top:
	$(SIGNOFF) run signoff/kahayan_rbf.toml --only mutants -j $(THREADS) --out $(CFG_BUILD)/top_mutants

# MODEL
model-test:
	$(PYTHON) -m unittest discover -s model/tests -t . -v

# The bench never reaches the 16-bit wrap of the sample positions, nor a line that starts tens of
# thousands of samples ahead of the lanes, so a unit bench of the ready count and the frame
# condition runs both.
ready-wrap:
	sh tb/run_ready_wrap.sh $(CFG_BUILD)/ready_wrap

# A plain RTL simulation takes every reset at one edge, so a unit bench of the reset synchronizers
# and the ring crossing drops the raw resets at phases across the clk period, checks that each
# synchronized reset changes only at its own clock edge, and lets request_seen take the core
# side's handshake reset 700 ps late, as the reset tree can at SS.
reset-phase:
	sh tb/run_reset_phase.sh $(CFG_BUILD)/reset_phase

# A unit bench of one lane front end grants its writes at will, so it can check the settling
# count, the partial writes in the 32 samples after a marker and an early marker's zero completion
# while the gathered word waits. The block bench sees these only when one lane settles last or at
# some phases of a lane against the frames.
lane-frontend:
	sh tb/run_lane_frontend.sh $(CFG_BUILD)/lane_frontend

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

# The bad partition is 18% full and has a lane pin on the south edge, two lanes swapped, a west
# bank in R0, a west coefficient memory in MY, a scan chain that ends short of its port and M7 as
# the top signal layer. The bad top is 2.3 times as wide as high, has a 20 um channel and a cell
# in the keep-out, and a supply pin whose two shapes lie outside the keep-out although their
# bounding box covers it. The check must fail on each fault and must not name that pin.
floorplan-check-fails:
	@mkdir -p $(CFG_BUILD)
	CHECK_LEVEL=rbf_part CHECK_DATABASE=tests/cases/floorplan/bad_partition.def \
	  CHECK_SETTINGS=tests/cases/floorplan/bad_partition.mk CHECK_PENDING=/dev/null \
	  $(FLOORPLAN_CHECK) > $(CFG_BUILD)/floorplan_bad.log 2>&1; test $$? -ne 0
	grep -q 'FAIL floorplan/rbf_part/utilization: 18\.' $(CFG_BUILD)/floorplan_bad.log
	grep -q 'FAIL floorplan/rbf_part/pin_sides: .*lane_valid\[3\] on south, planned north' $(CFG_BUILD)/floorplan_bad.log
	grep -q 'FAIL floorplan/rbf_part/lane_order: lane 1 reaches east of lane 2' $(CFG_BUILD)/floorplan_bad.log
	grep -q 'FAIL floorplan/rbf_part/macros: .*u_odd0.* in R0, planned MY' $(CFG_BUILD)/floorplan_bad.log
	grep -q 'FAIL floorplan/rbf_part/macros: .*u_coef0.* in MY, planned R0' $(CFG_BUILD)/floorplan_bad.log
	grep -q 'FAIL floorplan/rbf_part/routing_layers: .*sets .MAX_ROUTING_LAYER = M7.' $(CFG_BUILD)/floorplan_bad.log
	grep -q 'FAIL floorplan/rbf_part/scan_chains: .*chain 0 ends at no port after 2 flops' $(CFG_BUILD)/floorplan_bad.log
	CHECK_LEVEL=kahayan_rbf CHECK_DATABASE=tests/cases/floorplan/bad_top.def CHECK_LEFS=tests/cases/floorplan/rbf_part_outline.lef \
	  CHECK_SETTINGS=tests/cases/floorplan/bad_partition.mk CHECK_PENDING=/dev/null \
	  $(FLOORPLAN_CHECK) > $(CFG_BUILD)/floorplan_bad_top.log 2>&1; test $$? -ne 0
	grep -q 'FAIL floorplan/kahayan_rbf/aspect: .*aspect 2\.30' $(CFG_BUILD)/floorplan_bad_top.log
	grep -q 'FAIL floorplan/kahayan_rbf/channels: channel west of u_part2 is 20\.0 um' $(CFG_BUILD)/floorplan_bad_top.log
	grep -q 'FAIL floorplan/kahayan_rbf/keep_out: .*keep_out_cell' $(CFG_BUILD)/floorplan_bad_top.log
	! grep -q 'keep_out: .*pin VDD' $(CFG_BUILD)/floorplan_bad_top.log
	@echo "floorplan check failed on every planted fault"

# PROJECT CHECKS
# The checks read the placed netlists while the levels are built, and make signoff hands them
# the routed ones. A SPEF name holds CORNER in place of the kit corner (SS or FF). Left empty,
# flat timing runs without parasitics.
CHECKS_BUILD = build/checks
CELL_MODELS = $(CHECKS_BUILD)/cells/cells.v
PART_NETLIST ?= $(FLOW_BUILD)/rbf_part/3_2_place.v
TOP_NETLIST ?= $(FLOW_BUILD)/kahayan_rbf/3_2_place.v
PART_SPEF ?=
TOP_SPEF ?=
FLAT_LIBRARY_DIR ?=
CHECK_RUN = FLOW_HOME=$(FLOW_HOME) CHECK_THREADS=$(THREADS)

.PHONY: scan-shift reset-known flat-timing cells-check checks-fails scan-shift-fails reset-known-fails \
  flat-timing-fails cells-check-fails handoff-fails

# Cell models from the kit's Liberty, generated at run time
$(CELL_MODELS): scripts/cell_models.tcl
	FLOW_HOME=$(FLOW_HOME) tclsh scripts/cell_models.tcl $@

scan-shift: $(CELL_MODELS)
	@status=0; \
	CHECK_LEVEL=rbf_part CHECK_NETLIST=$(PART_NETLIST) CHECK_MODELS=$(CELL_MODELS) \
	  CHECK_WORK=$(CHECKS_BUILD)/scan_rbf_part $(CHECK_RUN) tclsh scripts/scan_shift.tcl || status=1; \
	CHECK_LEVEL=kahayan_rbf CHECK_NETLIST=$(TOP_NETLIST) CHECK_PARTITION_NETLIST=$(PART_NETLIST) \
	  CHECK_MODELS=$(CELL_MODELS) CHECK_WORK=$(CHECKS_BUILD)/scan_kahayan_rbf $(CHECK_RUN) \
	  tclsh scripts/scan_shift.tcl || status=1; \
	exit $$status

reset-known: $(CELL_MODELS)
	CHECK_WORK=$(CHECKS_BUILD)/reset_known CHECK_MODELS=$(CELL_MODELS) $(CHECK_RUN) tclsh scripts/reset_known.tcl

# One session for each mode and corner, each judging setup and hold.
# A session is cut at 30 minutes and 16 GB. With parasitics on the placed netlists, whose clock
# nets have no tree yet, one session grew to 24 GB in 36 minutes without a result.
FLAT_TIMING_LIMIT = 1800
FLAT_TIMING_MEMORY = 16000000

flat-timing:
	@mkdir -p $(CHECKS_BUILD)/flat_timing
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    kit=$$(test $$corner = slow && echo SS || echo FF); \
	    CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=constraints/kahayan_rbf/$$mode.sdc \
	      $(if $(FLAT_LIBRARY_DIR),CHECK_LIBRARY_DIR=$(FLAT_LIBRARY_DIR)) CHECK_NETLIST=$(TOP_NETLIST) CHECK_PARTITION_NETLIST=$(PART_NETLIST) \
	      CHECK_SPEF=$(subst CORNER,$$kit,$(TOP_SPEF)) CHECK_PARTITION_SPEF=$(subst CORNER,$$kit,$(PART_SPEF)) \
	      CHECK_PATHS=$(CHECKS_BUILD)/flat_timing/$${mode}_$${corner}_paths.txt $(CHECK_RUN) \
	      sh -c "ulimit -v $(FLAT_TIMING_MEMORY); timeout $(FLAT_TIMING_LIMIT) sta -no_init -no_splash -exit scripts/flat_timing.tcl" \
	      > $(CHECKS_BUILD)/flat_timing/$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -E '^(PASS|OPEN|FAIL|FLAT_TIMING) ' $(CHECKS_BUILD)/flat_timing/$${mode}_$${corner}.log \
	      || echo "FLAT_TIMING FAIL $$mode/$$corner: no verdict, see $(CHECKS_BUILD)/flat_timing/$${mode}_$${corner}.log"; \
	  done; \
	done; \
	exit $$status

cells-check:
	@status=0; \
	CHECK_LEVEL=rbf_part CHECK_NETLIST=$(PART_NETLIST) $(CHECK_RUN) tclsh scripts/check_cells.tcl || status=1; \
	CHECK_LEVEL=kahayan_rbf CHECK_NETLIST=$(TOP_NETLIST) CHECK_PARTITION_NETLIST=$(PART_NETLIST) $(CHECK_RUN) \
	  tclsh scripts/check_cells.tcl || status=1; \
	exit $$status

# PLANTED FAULTS
# Each check runs on a bad input under tests/cases/checks and must fail on it, naming the fault.
checks-fails: scan-shift-fails reset-known-fails flat-timing-fails cells-check-fails floorplan-check-fails handoff-fails

# Chain 2 of the bad netlist takes its second link from chain 3, so its pattern never comes out.
scan-shift-fails: $(CELL_MODELS)
	@mkdir -p $(CHECKS_BUILD)
	CHECK_LEVEL=rbf_part CHECK_NETLIST=tests/cases/checks/broken_chain.v CHECK_MODELS=$(CELL_MODELS) \
	  CHECK_WORK=$(CHECKS_BUILD)/scan_bad CHECK_PENDING=/dev/null $(CHECK_RUN) \
	  tclsh scripts/scan_shift.tcl > $(CHECKS_BUILD)/scan_bad.log 2>&1; test $$? -ne 0
	grep -q 'PASS scan/rbf_part/chain_1: 3 flops' $(CHECKS_BUILD)/scan_bad.log
	grep -q 'FAIL scan/rbf_part/chain_2: the pattern never reaches scan_out\[2\]' $(CHECKS_BUILD)/scan_bad.log
	grep -q 'FAIL scan/rbf_part/flops: chains hold 9 flops, the netlist has 12' $(CHECKS_BUILD)/scan_bad.log
	@echo "scan shift check failed on the broken chain"

# The patch takes the reset off out_valid in a copy of the RTL.
reset-known-fails: $(CELL_MODELS)
	rm -rf $(CHECKS_BUILD)/bad_rtl && mkdir -p $(CHECKS_BUILD)/bad_rtl && cp -r rtl $(CHECKS_BUILD)/bad_rtl/
	patch -d $(CHECKS_BUILD)/bad_rtl -p1 < tests/cases/checks/out_valid_without_reset.patch
	CHECK_RTL=$(CHECKS_BUILD)/bad_rtl/rtl CHECK_WORK=$(CHECKS_BUILD)/reset_known_bad CHECK_MODELS=$(CELL_MODELS) \
	  CHECK_PENDING=/dev/null $(CHECK_RUN) tclsh scripts/reset_known.tcl > $(CHECKS_BUILD)/reset_known_bad.log 2>&1; \
	  test $$? -ne 0
	grep -q 'FAIL reset_known/out_valid: unknown in' $(CHECKS_BUILD)/reset_known_bad.log
	@echo "reset check failed on out_valid without reset"

# Each partition's psum_valid leaves through 80 buffers, which takes longer than a core period.
# A second run takes the release's Liberty from a folder that holds none.
flat-timing-fails:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_MODE=func CHECK_CORNER=slow CHECK_SDC=tests/cases/checks/late_path.sdc CHECK_NETLIST=tests/cases/checks/late_path_top.v \
	  CHECK_PARTITION_NETLIST=tests/cases/checks/late_path_part.v CHECK_PENDING=/dev/null $(CHECK_RUN) \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing_bad.log 2>&1; test $$? -ne 0
	grep -q 'FAIL flat_timing/func/slow/setup: WNS -' $(CHECKS_BUILD)/flat_timing_bad.log
	CHECK_MODE=func CHECK_CORNER=slow CHECK_SDC=tests/cases/checks/late_path.sdc CHECK_NETLIST=tests/cases/checks/late_path_top.v \
	  CHECK_PARTITION_NETLIST=tests/cases/checks/late_path_part.v CHECK_LIBRARY_DIR=tests/cases/checks \
	  CHECK_PENDING=/dev/null $(CHECK_RUN) \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECKS_BUILD)/flat_timing_bad_release.log 2>&1; test $$? -ne 0
	grep -q 'FAIL flat_timing_release/func/slow: no release library tests/cases/checks/asap7sc7p5t_AO_LVT_SS' \
	  $(CHECKS_BUILD)/flat_timing_bad_release.log
	@echo "flat timing check failed on the late partition output and on a folder without the release's Liberty"

cells-check-fails:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_LEVEL=rbf_part CHECK_NETLIST=tests/cases/checks/withdrawn_cells.v CHECK_PENDING=/dev/null $(CHECK_RUN) \
	  tclsh scripts/check_cells.tcl > $(CHECKS_BUILD)/cells_bad.log 2>&1; test $$? -ne 0
	grep -q 'FAIL cells/rbf_part/slvt_share: 3 of 4 cells' $(CHECKS_BUILD)/cells_bad.log
	grep -q 'FAIL cells/rbf_part/withdrawn: 2 cells .*1 fractional drive, 1 SLVT sequential' $(CHECKS_BUILD)/cells_bad.log
	@echo "cell check failed on the withdrawn cells and the SLVT share"

# The hand-off runs on planted results whose top lacks its fast SPEF, which must stop it before
# any tool runs. Its manifest runs on planted views without the top's typical Liberty and with a
# top GDS whose partition cell is empty. With that view put back and the partition's layout in
# the top GDS, the manifest must pass and check out with sha256sum.
HANDOFF_BAD = $(CHECKS_BUILD)/handoff_bad
HANDOFF_BAD_SOURCES = $(HANDOFF_BAD)/top/6_final.odb $(HANDOFF_BAD)/part/6_final.odb \
  $(foreach copy,$(HANDOFF_TOP_COPIES),$(HANDOFF_BAD)/top/$(call handoff_source,$(copy))) \
  $(foreach copy,$(HANDOFF_PART_COPIES),$(HANDOFF_BAD)/part/$(call handoff_source,$(copy)))
HANDOFF_BAD_VIEWS = $(patsubst $(HANDOFF_OUT)/%,$(HANDOFF_BAD)/out/planted/%,$(HANDOFF_VIEWS))

handoff-fails:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/top $(HANDOFF_BAD)/part $(HANDOFF_BAD)/out/planted/kahayan_rbf \
	  $(HANDOFF_BAD)/out/planted/rbf_part
	for file in $(filter-out %/top/6_final_fast.spef,$(HANDOFF_BAD_SOURCES)); do echo planted > $$file; done
	$(MAKE) --no-print-directory handoff-level HANDOFF_LEVEL=planted HANDOFF_BUILD=$(HANDOFF_BAD)/out \
	  HANDOFF_PART=$(HANDOFF_BAD)/part HANDOFF_TOP=$(HANDOFF_BAD)/top > $(HANDOFF_BAD)/sources.log 2>&1; test $$? -ne 0
	grep -q 'FAIL handoff/planted/source: no $(HANDOFF_BAD)/top/6_final_fast.spef' $(HANDOFF_BAD)/sources.log
	test $$(grep -c '^FAIL' $(HANDOFF_BAD)/sources.log) -eq 1
	! grep -q openroad $(HANDOFF_BAD)/sources.log
	for file in $(filter-out %/kahayan_rbf_typical.lib,$(HANDOFF_BAD_VIEWS)); do echo planted > $$file; done
	klayout -zz -rd out_dir=$(HANDOFF_BAD) -r tests/cases/checks/planted_gds.py
	cp $(HANDOFF_BAD)/top_empty.gds $(HANDOFF_BAD)/out/planted/kahayan_rbf/kahayan_rbf.gds
	cp $(HANDOFF_BAD)/part.gds $(HANDOFF_BAD)/out/planted/rbf_part/rbf_part.gds
	$(MAKE) --no-print-directory handoff-manifest HANDOFF_LEVEL=planted HANDOFF_BUILD=$(HANDOFF_BAD)/out \
	  > $(HANDOFF_BAD)/views.log 2>&1; test $$? -ne 0
	grep -q 'FAIL handoff/planted/view: no kahayan_rbf/kahayan_rbf_typical.lib' $(HANDOFF_BAD)/views.log
	grep -q 'FAIL handoff/gds: kahayan_rbf.gds: rbf_part is an empty cell' $(HANDOFF_BAD)/views.log
	test ! -f $(HANDOFF_BAD)/out/planted/MANIFEST
	echo planted > $(HANDOFF_BAD)/out/planted/kahayan_rbf/kahayan_rbf_typical.lib
	cp $(HANDOFF_BAD)/top_merged.gds $(HANDOFF_BAD)/out/planted/kahayan_rbf/kahayan_rbf.gds
	$(MAKE) --no-print-directory handoff-manifest HANDOFF_LEVEL=planted HANDOFF_BUILD=$(HANDOFF_BAD)/out
	cd $(HANDOFF_BAD)/out/planted && sha256sum --strict --quiet -c MANIFEST
	@echo "hand-off failed on the missing SPEF, the missing Liberty view and the empty partition cell"

# SIGNOFF
# Builds every level to GDS, the frozen levels and then the kit-update ECO on them, runs the
# sign-off command on each level into its own folder and then the project's checks on the routed
# views. While the top is built, the partition is signed off, takes its ECO and is signed off
# again (the ECO needs only the frozen partition), the top's frozen sign-off runs while its ECO runs, and each top after its partition, since the top's power and levels checks read
# the partition's run. The frozen level's checks run beside the ECO'd top's sign-off, and the
# ECO's checks (flat timing with the release's Liberty and its SPEF) last. Every step runs even
# after a failed one, and the last lines give one verdict for each item and one for the whole.
SIGNOFF_PART_TARGETS ?= part-final part-abstract
SIGNOFF_TOP_TARGETS ?= top-final
SIGNOFF_PART_ECO_TARGETS ?= part-kit-eco
SIGNOFF_TOP_ECO_TARGETS ?= top-kit-eco
SIGNOFF_OUT = build/signoff
SIGNOFF_LOGS = $(CHECKS_BUILD)/signoff
SIGNOFF_CHECKS = scan-shift reset-known flat-timing cells-check floorplan-check floorplan-check-top
SIGNOFF_VIEWS = PART_NETLIST=$(SIGNOFF_OUT)/rbf_part/layout/final.v \
  TOP_NETLIST=$(SIGNOFF_OUT)/kahayan_rbf/layout/final.v \
  PART_SPEF=$(SIGNOFF_OUT)/rbf_part/parasitics/CORNER.spef \
  TOP_SPEF=$(SIGNOFF_OUT)/kahayan_rbf/parasitics/CORNER.spef \
  PART_PLACED=$(FLOW_BUILD)/rbf_part/6_final.odb TOP_PLACED=$(FLOW_BUILD)/kahayan_rbf/6_final.odb
# The ECO keeps the RTL, so the reset check, which reads the RTL, runs once.
SIGNOFF_ECO_CHECKS = scan-shift flat-timing cells-check floorplan-check floorplan-check-top
SIGNOFF_ECO_VIEWS = PART_NETLIST=$(SIGNOFF_OUT)/rbf_part_eco/layout/final.v \
  TOP_NETLIST=$(SIGNOFF_OUT)/kahayan_rbf_eco/layout/final.v \
  PART_SPEF=$(SIGNOFF_OUT)/rbf_part_eco/parasitics/CORNER.spef \
  TOP_SPEF=$(SIGNOFF_OUT)/kahayan_rbf_eco/parasitics/CORNER.spef \
  PART_PLACED=$(FLOW_BUILD)/rbf_part_eco/6_final.odb TOP_PLACED=$(FLOW_BUILD)/kahayan_rbf_eco/6_final.odb \
  FLAT_LIBRARY_DIR=$(RELEASE_DIR)/lib CHECKS_BUILD=$(CHECKS_BUILD)/eco

# SIGNOFF_FLAGS = --release applies the release bars at every level, under which an open item
# fails.
SIGNOFF_FLAGS ?=

# One build step or one level's sign-off, with its verdict in a file of its own
define signoff_build
if $(MAKE) --no-print-directory $(2) > $(SIGNOFF_LOGS)/build_$(1).log 2>&1; then \
  echo "PASS build $(1): $(2)"; \
else \
  echo "FAIL build $(1): see $(SIGNOFF_LOGS)/build_$(1).log"; \
fi > $(SIGNOFF_LOGS)/build_$(1).verdicts
endef

# A build step that failed is run once more, from the stage that failed, before the sign-off
# that reads it; the verdict then says so and keeps the first attempt's log. On run clean-9 the
# top's first detailed route was killed for memory, and the frozen top was signed off unbuilt.
define signoff_retry
if ! grep -q '^PASS' $(SIGNOFF_LOGS)/build_$(1).verdicts; then \
  mv $(SIGNOFF_LOGS)/build_$(1).log $(SIGNOFF_LOGS)/build_$(1)_first.log; \
  $(call signoff_build,$(1),$(2)); \
  sed -i 's|$$| (second attempt; the first failed, see $(SIGNOFF_LOGS)/build_$(1)_first.log)|' \
    $(SIGNOFF_LOGS)/build_$(1).verdicts; \
fi
endef

define signoff_level
/usr/bin/time -a -o $(SIGNOFF_LOGS)/memory.txt -f "signoff $(1) %e s %M kB" \
  $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
verdict=$$(tail -n 1 $(SIGNOFF_LOGS)/$(1).log); \
case "$$verdict" in "SIGNOFF PASS"*) word=PASS;; "SIGNOFF OPEN"*) word=OPEN;; *) word=FAIL;; esac; \
echo "$$word signoff $(1): $$verdict" > $(SIGNOFF_LOGS)/$(1).verdicts
endef

# The project's checks on one set of views: a name for the set, the steps and the views. A step
# that gives no verdict line, or fails without a FAIL line, fails.
define signoff_checks
for step in $(2); do \
  $(MAKE) --no-print-directory $$step $(3) > $(SIGNOFF_LOGS)/$(1)_$$step.log 2>&1; \
  status=$$?; \
  grep -E '^[A-Z_]+ (PASS|OPEN|FAIL) ' $(SIGNOFF_LOGS)/$(1)_$$step.log \
    | sed -E 's/^([A-Z_]+) (PASS|OPEN|FAIL) /\2 \1 $(1) /' > $(SIGNOFF_LOGS)/$(1)_$$step.verdicts; \
  if [ ! -s $(SIGNOFF_LOGS)/$(1)_$$step.verdicts ] || \
     { [ $$status -ne 0 ] && ! grep -q '^FAIL' $(SIGNOFF_LOGS)/$(1)_$$step.verdicts; }; then \
    echo "FAIL $$step $(1): exit $$status, see $(SIGNOFF_LOGS)/$(1)_$$step.log" >> $(SIGNOFF_LOGS)/$(1)_$$step.verdicts; \
  fi; \
done
endef

# The machine's used memory is sampled every 30 s while the run lasts.
signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS) && date +%s > $(SIGNOFF_LOGS)/start
	@{ while sleep 30; do free -m | awk '/^Mem:/ {print $$3}'; done > $(SIGNOFF_LOGS)/used_mb.txt & \
	  echo $$! > $(SIGNOFF_LOGS)/sampler.pid; }
	@$(call signoff_build,rbf_part,$(SIGNOFF_PART_TARGETS))
	@$(call signoff_retry,rbf_part,$(SIGNOFF_PART_TARGETS))
	@{ $(call signoff_level,rbf_part); $(call signoff_build,rbf_part_eco,$(SIGNOFF_PART_ECO_TARGETS)); \
	  $(call signoff_level,rbf_part_eco); } & \
	{ $(call signoff_build,kahayan_rbf,$(SIGNOFF_TOP_TARGETS)); } & \
	wait
	@$(call signoff_retry,kahayan_rbf,$(SIGNOFF_TOP_TARGETS))
	@{ $(call signoff_level,kahayan_rbf); } & \
	{ $(call signoff_build,kahayan_rbf_eco,$(SIGNOFF_TOP_ECO_TARGETS)); } & \
	wait
	@{ $(call signoff_level,kahayan_rbf_eco); } & \
	{ $(call signoff_checks,frozen,$(SIGNOFF_CHECKS),$(SIGNOFF_VIEWS)); } & \
	wait
	@$(call signoff_checks,release,$(SIGNOFF_ECO_CHECKS),$(SIGNOFF_ECO_VIEWS))
	@cd $(SIGNOFF_LOGS) && cat build_rbf_part.verdicts build_rbf_part_eco.verdicts build_kahayan_rbf.verdicts \
	  build_kahayan_rbf_eco.verdicts rbf_part.verdicts rbf_part_eco.verdicts kahayan_rbf.verdicts \
	  kahayan_rbf_eco.verdicts $(foreach step,$(SIGNOFF_CHECKS),frozen_$(step).verdicts) \
	  $(foreach step,$(SIGNOFF_ECO_CHECKS),release_$(step).verdicts) > verdicts
	@kill $$(cat $(SIGNOFF_LOGS)/sampler.pid)
	@echo "make signoff: $$(( ($$(date +%s) - $$(cat $(SIGNOFF_LOGS)/start)) / 60 )) min, peak used memory \
	  $$(sort -n $(SIGNOFF_LOGS)/used_mb.txt | tail -n 1) MB" | tee $(SIGNOFF_LOGS)/wall.txt
	@cat $(SIGNOFF_LOGS)/verdicts
	@awk '{count[$$1]++} END {word = count["FAIL"] ? "FAIL" : count["OPEN"] ? "OPEN" : "PASS"; \
	  printf "MAKE SIGNOFF %s: %d items, %d failed, %d open\n", word, NR, count["FAIL"], count["OPEN"]; \
	  exit count["FAIL"] ? 1 : 0}' $(SIGNOFF_LOGS)/verdicts

.PHONY: signoff

# CONTINUOUS INTEGRATION
# Four lanes run side by side: the sources and our own checks, the mutant draw, the partition's
# flow and the top's. The steps of a lane run in order, every one of them, and the last line
# counts them.
CI_SOURCE_STEPS = lock bench-part bench-top coverage-top model-test ready-wrap reset-phase lane-frontend checks-fails reset-known stamps-check release-kit-fails
CI_MUTANT_STEPS = mutants-top
CI_PART_STEPS = part-ci part-early floorplan-check
CI_TOP_STEPS = top-synth top-early
CI_LOGS = $(CFG_BUILD)/ci

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory ci-lane CI_STEPS="$(CI_SOURCE_STEPS)" & \
	  $(MAKE) --no-print-directory ci-lane CI_STEPS="$(CI_MUTANT_STEPS)" & \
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
