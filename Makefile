NUM_THREADS ?= 8
PLACE_MODE ?= timing
# the netlist of this flow folder's own synthesis unless a stand-in is named
NETLIST ?= $(FLOW_DIR)/synth.v
SDC ?= constraints/func.sdc
SIGNOFF_JOBS ?= 4
CI_CHECKS ?= lock,design,bench,coverage,mutants
EARLY_OUT ?= build/signoff/early
BENCH_OUT ?= build/signoff/bench
CI_OUT ?= build/signoff/ci
FLOW_DIR ?= build/flow

export NUM_THREADS PLACE_MODE NETLIST SDC FLOW_DIR

OPENROAD = openroad -no_init -threads $(NUM_THREADS) -exit
STAGE = scripts/stage.sh
FLOW = $(FLOW_DIR)
RTL = $(sort $(wildcard rtl/*.sv))
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS = $(foreach macro,$(SRAMS),build/views/$(macro).lef build/views/$(macro)_TT_1p8V_25C.lib)
VIEWS = $(SRAM_VIEWS) build/views/sky130_fd_sc_hd.lef

# a stand-in netlist skips synthesis
NETLIST_STAGE = $(if $(filter $(FLOW)/synth.v,$(NETLIST)),synth,views)

.PHONY: views synth floorplan pdn place check-floorplan early bench test test-long test-mutants ci

views:
	@$(STAGE) views build/views/sky130_fd_sc_hd.lef flow/sram_views.tcl flow/cell_view.tcl -- \
	  bash -c "tclsh flow/sram_views.tcl && tclsh flow/cell_view.tcl"

synth: views
	@$(STAGE) synth $(FLOW)/synth.v flow/synth.tcl $(RTL) $(SRAM_VIEWS) -- \
	  yosys -c flow/synth.tcl

floorplan: $(NETLIST_STAGE)
	@$(STAGE) floorplan $(FLOW)/floorplan.odb flow/common.tcl flow/floorplan.tcl \
	  $(NETLIST) $(SDC) $(VIEWS) NETLIST=$(NETLIST) -- \
	  $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) pdn $(FLOW)/pdn.odb flow/common.tcl flow/pdn.tcl $(FLOW)/floorplan.odb.hash -- \
	  $(OPENROAD) flow/pdn.tcl

place: pdn
	@$(STAGE) place $(FLOW)/place.odb flow/common.tcl flow/place.tcl $(FLOW)/pdn.odb.hash \
	  $(SDC) $(VIEWS) scripts/floorplan_picture.tcl scripts/floorplan_picture.py PLACE_MODE=$(PLACE_MODE) -- \
	  bash -c "$(OPENROAD) flow/place.tcl && QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/floorplan_picture.tcl"

# FAULT, LINE, LOG, SETTINGS: the floorplan check must fail on the planted fault, and with that line
floorplan_fault = mkdir -p $(FLOW)/logs; \
  if DATABASE=$(FLOW)/fault_$(1).odb $(4) $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/logs/$(3) 2>&1; then \
    echo "the $(1) fault passed the check"; exit 1; \
  fi; \
  grep -q "$(2)" $(FLOW)/logs/$(3) || { echo "the $(1) fault failed for another reason"; cat $(FLOW)/logs/$(3); exit 1; }; \
  echo "the $(1) fault is caught"

# the turned SRAM must be caught, or the check itself is broken
check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl
	FAULT=turned_sram $(OPENROAD) scripts/floorplan_fault.tcl
	@$(call floorplan_fault,turned_sram,FAIL slice 1 is R180$(comma) not MY,check_floorplan_fault.log)

early:
	signoff run signoff/edp_rx.toml --early $(FLOW)/place.odb -j $(SIGNOFF_JOBS) --out $(EARLY_OUT)

bench:
	signoff run signoff/edp_rx.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BENCH_OUT)

test:
	bash tests/run.sh

# the stored packet count up to its limit, too long for CI
test-long:
	bash tests/run_long.sh

# each patch in tests/cases/mutants, on a scratch copy of rtl/, must fail a run from its Runs: line (frame_lock if none)
test-mutants:
	bash tests/run_mutants.sh

# sign-off checks run beside the flow; together they hold 12 threads.
# each recipe line has its own shell, so the result comes back through a file
ci:
	@mkdir -p $(FLOW)/logs
	@rm -f $(FLOW)/ci_times.txt $(FLOW)/ci_signoff.status
	@( scripts/timed.sh signoff-$(subst $(comma),-,$(CI_CHECKS)) \
	  signoff run signoff/edp_rx.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(CI_OUT) \
	  > $(FLOW)/logs/ci_signoff.log 2>&1; echo $$? > $(FLOW)/ci_signoff.status ) &
	@status=0; \
	for step in synth floorplan pdn place early check-floorplan test; do \
	  scripts/timed.sh $$step $(MAKE) --no-print-directory $$step PLACE_MODE=plain || { status=1; break; }; \
	done; \
	while [ ! -s $(FLOW)/ci_signoff.status ]; do sleep 5; done; \
	[ "$$(cat $(FLOW)/ci_signoff.status)" = 0 ] || { echo "ci: signoff --only $(CI_CHECKS) failed"; tail -20 $(FLOW)/logs/ci_signoff.log; status=1; }; \
	cat $(FLOW)/ci_times.txt; exit $$status

comma = ,

# later stages, one file each
include $(sort $(wildcard mk/*.mk))
