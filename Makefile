SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

YOSYS ?= yosys
SIGNOFF ?= signoff
TIME := /usr/bin/time

RTL := $(wildcard rtl/*.sv)

.PHONY: all synth synth-part synth-top function early-part early-top \
  check-place-part ci ci-function ci-coverage ci-physical clean

all: synth

# CONTENT STAMPS
# Stages depend on stamps of their inputs, and a stamp is rewritten only when its file's content
# changes, so that a stage is redone for new content and never for a new date alone.
content = $(patsubst %,build/stamps/%.sha1,$(1))

build/stamps/%.sha1: % FORCE
	@mkdir -p $(@D)
	@sha1sum $< | cmp -s - $@ || sha1sum $< > $@

.PRECIOUS: build/stamps/%.sha1
.PHONY: FORCE
FORCE:

include flow/pnr.mk
include flow/handoff.mk

# SYNTHESIS
synth: synth-part synth-top
synth-part: build/prp_part/synth.v build/prp_part/synth_stat.txt
synth-top: build/prp_top/synth.v build/prp_top/synth_stat.txt

build/%/synth.v: $(call content,$(RTL) flow/lib/synth.tcl flow/%/setup.tcl)
	@mkdir -p build/$*
	@echo "yosys: $*"
	@BLOCK=$* $(TIME) -f "synth $* %e s %M kB" -o build/$*/synth.time \
	  $(YOSYS) -c flow/lib/synth.tcl > build/$*/synth.log 2>&1 || { tail -n 30 build/$*/synth.log; exit 1; }
	@cat build/$*/synth.time

# Cells by module come from a second, hierarchical run of the same script.
build/%/synth_stat.txt: $(call content,$(RTL) flow/lib/synth.tcl flow/%/setup.tcl)
	@mkdir -p build/$*/hier
	@echo "yosys: $* by module"
	@BLOCK=$* HIER=1 OUT_DIR=build/$*/hier $(TIME) -f "synth_stat $* %e s %M kB" -o build/$*/hier/synth.time \
	  $(YOSYS) -c flow/lib/synth.tcl > build/$*/hier/synth.log 2>&1 || { tail -n 30 build/$*/hier/synth.log; exit 1; }
	@cp build/$*/hier/synth_stat.txt $@
	@cat build/$*/hier/synth.time

# SIGN-OFF CHECKS
function:
	$(SIGNOFF) run signoff/prp_top.toml --only lock,design,bench,mutants -j 4 --out build/signoff/prp_top.function

early-part: build/prp_part/place.odb
	$(SIGNOFF) run signoff/prp_part.toml --early build/prp_part/place.odb -j 4

early-top: build/prp_top/synth.v
	$(SIGNOFF) run signoff/prp_top.toml --early build/prp_top/synth.v -j 4

# PLACED PARTITION
# Illegal or stray macros and supply pins left off the grid stop CI here, since the early run
# judges only constraints and taps.
define place_check
read_db build/prp_part/place.odb
set block [ord::get_db_block]
set die [$$block getDieArea]
set faults 0
check_placement

foreach inst [$$block getInsts] {
  if {[[$$inst getMaster] isBlock]} {
    set box [$$inst getBBox]
    if {![$$inst isPlaced] || [$$box xMin] < [$$die xMin] || [$$box yMin] < [$$die yMin] \
        || [$$box xMax] > [$$die xMax] || [$$box yMax] > [$$die yMax]} {
      puts "check_place: macro [$$inst getName] is unplaced or outside the die"
      incr faults
    }
  }
  foreach term [$$inst getITerms] {
    if {[$$term getSigType] in {POWER GROUND} && [$$term getNet] eq "NULL"} {
      puts "check_place: [$$inst getName]/[[$$term getMTerm] getName] has no supply net"
      incr faults
    }
  }
}

if {$$faults} {
  error "check_place: $$faults faults in build/prp_part/place.odb"
}
puts "check_place: prp_part macros and supplies are clean"
endef

check-place-part: build/prp_part/place.odb
	$(file >build/prp_part/check_place.tcl,$(place_check))
	$(OPENROAD) -exit -no_init -no_splash build/prp_part/check_place.tcl > build/prp_part/check_place.log 2>&1 \
	  || { tail -n 30 build/prp_part/check_place.log; exit 1; }
	@tail -n 1 build/prp_part/check_place.log

# PROJECT CHECKS
# Targets of the specification that the sign-off command does not measure. CHECK_STAGE picks the
# database they read, the final one by default.
CHECK_STAGE ?= final
RUN_CHECK = $(OPENROAD) -exit -no_init -no_splash

.PHONY: checks check-clock-gates check-vt check-utilization check-reset-x check-scan check-flat check-power \
  check-ir check-bad-cases

checks: check-clock-gates check-vt check-utilization check-reset-x check-scan check-flat check-power \
  check-ir

check-clock-gates: build/prp_part/$(CHECK_STAGE).odb build/prp_top/$(CHECK_STAGE).odb
	@mkdir -p build/checks
	CHECK_DB=build/prp_part/$(CHECK_STAGE).odb CHECK_GATED_PORTS=clk \
	  CHECK_COUNTS_OUT=build/checks/clock_gates_prp_part.txt $(RUN_CHECK) scripts/check_clock_gates.tcl
	CHECK_DB=build/prp_top/$(CHECK_STAGE).odb CHECK_GATED_BLOCKS=prp_part \
	  CHECK_BLOCK_COUNTS=build/checks/clock_gates_prp_part.txt $(RUN_CHECK) scripts/check_clock_gates.tcl

check-vt: build/prp_part/$(CHECK_STAGE).odb build/prp_top/$(CHECK_STAGE).odb
	CHECK_DB=build/prp_part/$(CHECK_STAGE).odb $(RUN_CHECK) scripts/check_vt_share.tcl
	CHECK_DB=build/prp_top/$(CHECK_STAGE).odb $(RUN_CHECK) scripts/check_vt_share.tcl

check-utilization: build/prp_part/$(CHECK_STAGE).odb
	CHECK_DB=$< $(RUN_CHECK) scripts/check_utilization.tcl

check-reset-x: build/prp_top/synth.v build/prp_part/synth.v
	@mkdir -p build/checks/reset_x
	scripts/sim_reset_x.sh $^ build/checks/reset_x

check-scan: build/prp_part/final.v build/prp_top/final.v
	scripts/sim_scan_shift.sh prp_part build/prp_part/final.v build/prp_part/scan_chains_cts.txt \
	  build/checks/scan_part
	scripts/sim_scan_shift.sh prp_top build/prp_top/final.v build/prp_part/final.v \
	  build/prp_top/scan_chains_cts.txt build/prp_part/scan_chains_cts.txt build/checks/scan_top

# Flat timing, insertion delay and skew read the netlists and parasitics that sign-off writes
# for each level, so both sign-off runs come first.
check-flat:
	scripts/flat_timing.sh --top build/signoff/prp_top --part build/signoff/prp_part --out build/checks/flat

# Idle and partial load are sign-off's power check on the bench's other runs and windows, and
# full load is the whole sign-off run of each level.
POWER_IDLE := -D load=idle -D from=idle_start_ns -D to=idle_end_ns
POWER_PARTIAL := -D load=partial
check-power:
	$(SIGNOFF) run signoff/prp_part.toml --only power $(POWER_IDLE) -j 4 --out build/signoff/prp_part.idle
	$(SIGNOFF) run signoff/prp_part.toml --only power,ir $(POWER_PARTIAL) -j 4 --out build/signoff/prp_part.partial
	$(SIGNOFF) run signoff/prp_top.toml --only power $(POWER_IDLE) -j 4 --out build/signoff/prp_top.idle
	$(SIGNOFF) run signoff/prp_top.toml --only power,ir $(POWER_PARTIAL) -j 4 --out build/signoff/prp_top.partial
	@mkdir -p build/checks
	$(PYTHON_EXE) scripts/power_table.py \
	  --top-full build/signoff/prp_top --top-idle build/signoff/prp_top.idle \
	  --top-partial build/signoff/prp_top.partial --part-full build/signoff/prp_part \
	  --part-idle build/signoff/prp_part.idle --part-partial build/signoff/prp_part.partial \
	  > build/checks/power_table.rst
	$(PYTHON_EXE) scripts/check_power_ratio.py \
	  --top-full build/signoff/prp_top --top-idle build/signoff/prp_top.idle \
	  --top-partial build/signoff/prp_top.partial --part-full build/signoff/prp_part \
	  --part-idle build/signoff/prp_part.idle --part-partial build/signoff/prp_part.partial
	$(PYTHON_EXE) scripts/check_ir_combined.py --load partial \
	  --top build/signoff/prp_top.partial --part build/signoff/prp_part.partial

# The two levels' static drops add, and each sign-off run gives its own at full load.
check-ir:
	$(PYTHON_EXE) scripts/check_ir_combined.py --top build/signoff/prp_top --part build/signoff/prp_part

# Every check above must reject its bad input under tests/cases.
check-bad-cases:
	tests/cases/checks/run_bad_cases.sh build/checks/bad
	tests/scan/run_cases.sh build/checks/scan_cases


# SIGN-OFF OF EVERY LEVEL
# The partition's run goes beside the top's layout, and the top's run needs the partition's
# report for its levels check. The project checks then run three at a time. Each step runs even
# when an earlier one failed, and the target fails unless all of them passed. The wall time of
# each stage is gathered in build/stage_times.txt.
SIGNOFF_JOBS ?= 4
# The top's run comes last and alone, and its DRC deck gains most from more jobs.
SIGNOFF_TOP_JOBS ?= 12
# --record renews runs/signoff.csv from the run, and --release applies the release bars. The
# command takes them only apart, because a release compares its figures with the record.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-part signoff-top
signoff:
	@status=0; \
	$(MAKE) -k -j2 signoff-part final-top || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) -k -j3 checks || status=1; \
	$(MAKE) handoff || status=1; \
	for file in build/*/synth.time build/*/logs/*.time; do \
	  if [ -f $$file ]; then echo "$$(dirname $$file): $$(cat $$file)"; fi; \
	done > build/stage_times.txt; \
	cat build/stage_times.txt; \
	exit $$status

signoff-part: build/prp_part/final.gds
	@mkdir -p build/prp_part/logs
	$(TIME) -f "signoff %e s %M kB" -o build/prp_part/logs/signoff.time \
	  $(SIGNOFF) run signoff/prp_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/prp_part

signoff-top: build/prp_top/final.gds
	@mkdir -p build/prp_top/logs
	$(TIME) -f "signoff %e s %M kB" -o build/prp_top/logs/signoff.time \
	  $(SIGNOFF) run signoff/prp_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/prp_top


# CI
# The bench and its mutants, the coverage run and the partition flow run side by side, each on
# four cores. Coverage is part of CI since the RTL freeze.
ci: ci-function ci-coverage ci-physical

ci-function: function

ci-coverage:
	$(SIGNOFF) run signoff/prp_top.toml --only coverage -j 4 --out build/signoff/prp_top.coverage

ci-physical:
	$(MAKE) place-part check-place-part early-part early-top check-floorplan-part

clean:
	rm -rf build/prp_part build/prp_top build/signoff build/checks build/stamps build/handoff
