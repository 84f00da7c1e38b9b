ROUTE_FROM ?= $(if $(wildcard mk/cts.mk),cts,place)
ROUTE_THREADS ?= 14
ECO_REPAIR ?= 1
HANDOFF_DIR ?= build/handoff
PYTHON_EXE ?= python3
export ROUTE_FROM ROUTE_THREADS HANDOFF_DIR ECO_REPAIR

.PHONY: route-global route route-repair finish extract eco-first eco eco-close eco-final gds layout-picture

# global routing and antenna repair, judged on its overflow before detailed routing starts
route-global: $(ROUTE_FROM)
	@$(STAGE) route-global $(FLOW)/route_global.odb flow/common.tcl flow/route_global.tcl \
	  $(FLOW)/$(ROUTE_FROM).odb.hash $(SDC) $(VIEWS) ROUTE_FROM=$(ROUTE_FROM) -- \
	  $(OPENROAD) flow/route_global.tcl

route: route-global
	@$(STAGE) route $(FLOW)/route.odb flow/common.tcl flow/route.tcl $(FLOW)/route_global.odb.hash \
	  ROUTE_THREADS=$(ROUTE_THREADS) -- \
	  $(OPENROAD) flow/route.tcl

# the nets at the router's last markers, rerouted
route-repair: route
	@$(STAGE) route-repair $(FLOW)/route_repaired.odb flow/common.tcl flow/route_repair.tcl flow/route_common.tcl \
	  flow/sessions.sh $(FLOW)/route.odb.hash ROUTE_THREADS=$(ROUTE_THREADS) -- \
	  flow/sessions.sh $(FLOW)/route_repair_access_nets.txt -- $(OPENROAD) flow/route_repair.tcl

finish: route-repair
	@$(STAGE) finish $(FLOW)/finish.odb flow/common.tcl flow/finish.tcl $(FLOW)/route_repaired.odb.hash -- \
	  $(OPENROAD) flow/finish.tcl

# parasitics of the finished layout for the ECO round, one session a corner
extract: finish
	@$(STAGE) extract $(FLOW)/extracted/edp_rx_ff.spef flow/common.tcl flow/views.tcl \
	  $(FLOW)/finish.odb.hash constraints/func.sdc $(VIEWS) ROUTE_FROM=$(ROUTE_FROM) -- \
	  bash -c 'for view in ss tt ff; do VIEWS_FROM=finish VIEWS_LIBERTY=0 HANDOFF_DIR=$(FLOW)/extracted VIEW=$$view $(OPENROAD) flow/views.tcl || exit 1; done'

# the first repair on the routed layout, on the parasitics of the finished layout:
# a round in func, then a round for hold in shift on its database, each in a fresh session
# again where the router stopped on pins without access points
eco-first: extract
	@$(STAGE) eco-first $(FLOW)/eco_first.odb flow/common.tcl flow/eco.tcl flow/route_common.tcl flow/sessions.sh $(FLOW)/finish.odb.hash \
	  $(FLOW)/extracted/edp_rx_ff.spef.hash $(SDC) constraints/shift.sdc $(VIEWS) ROUTE_FROM=$(ROUTE_FROM) \
	  ROUTE_THREADS=$(ROUTE_THREADS) ECO_REPAIR=$(ECO_REPAIR) -- \
	  bash -c "flow/sessions.sh $(FLOW)/eco_access_nets.txt -- $(OPENROAD) flow/eco.tcl && \
	    ECO_MODE=shift flow/sessions.sh $(FLOW)/eco_shift_access_nets.txt -- $(OPENROAD) flow/eco.tcl && \
	    cp $(FLOW)/final.odb $(FLOW)/eco_first.odb"

# The first round times its new buffers and resized cells on estimated wires, and in run
# l5 it expected +0.064 ns of setup slack and ended at -0.655 ns. The second round runs the
# same two rounds in a folder of its own, on the extracted parasitics of the first one's
# layout, and writes its database, DEF and netlists. Its func session also balances
# the clock branches again and runs the electrical repair, both on the extracted
# parasitics and ahead of the timing repair (flow/eco_electrical.tcl), and its shift session
# balances the test_clk branches again ahead of the hold repair (flow/eco_shift.tcl).
ECO_AGAIN = $(FLOW)/eco_again
# The patch round (flow/eco_patch.tcl) then repairs, on the extracted parasitics of the
# second round's layout, the slew and capacitance misses that its rerouting left.
ECO_PATCH = $(FLOW)/eco_patch
# The router's passes in the second round: in run l12's func session twelve passes ended at
# 29 markers and the antenna round's twelve at 41, both still falling, all in the register
# block's read multiplexer tile.
ECO_ROUTE_PASSES ?= 40

eco: eco-first
	@$(STAGE) eco $(ECO_PATCH)/final.odb flow/common.tcl flow/eco.tcl flow/eco_electrical.tcl flow/eco_shift.tcl flow/eco_patch.tcl flow/eco_touched.tcl flow/electrical.tcl flow/clock_balance.tcl \
	  flow/views.tcl flow/route_common.tcl flow/sessions.sh \
	  $(FLOW)/eco_first.odb.hash $(SDC) constraints/func.sdc constraints/shift.sdc $(VIEWS) ROUTE_FROM=$(ROUTE_FROM) \
	  ROUTE_THREADS=$(ROUTE_THREADS) ECO_REPAIR=$(ECO_REPAIR) ROUTE_PASSES=$(ECO_ROUTE_PASSES) -- \
	  bash -c 'export ROUTE_PASSES=$(ECO_ROUTE_PASSES) && rm -rf $(ECO_AGAIN) && mkdir -p $(ECO_AGAIN) && cp $(FLOW)/eco_first.odb $(ECO_AGAIN)/finish.odb && \
	    for view in ss tt ff; do FLOW_DIR=$(ECO_AGAIN) VIEWS_FROM=finish VIEWS_LIBERTY=0 HANDOFF_DIR=$(ECO_AGAIN)/extracted \
	      VIEW=$$view $(OPENROAD) flow/views.tcl || exit 1; done && \
	    FLOW_DIR=$(ECO_AGAIN) flow/sessions.sh $(ECO_AGAIN)/eco_access_nets.txt -- $(OPENROAD) flow/eco_electrical.tcl && \
	    FLOW_DIR=$(ECO_AGAIN) ECO_MODE=shift flow/sessions.sh $(ECO_AGAIN)/eco_shift_access_nets.txt -- $(OPENROAD) flow/eco_shift.tcl && \
	    rm -rf $(ECO_PATCH) && mkdir -p $(ECO_PATCH) && cp $(ECO_AGAIN)/final.odb $(ECO_PATCH)/finish.odb && \
	    for view in ss tt ff; do FLOW_DIR=$(ECO_PATCH) VIEWS_FROM=finish VIEWS_LIBERTY=0 HANDOFF_DIR=$(ECO_PATCH)/extracted \
	      VIEW=$$view $(OPENROAD) flow/views.tcl || exit 1; done && \
	    FLOW_DIR=$(ECO_PATCH) flow/sessions.sh $(ECO_PATCH)/eco_access_nets.txt -- $(OPENROAD) flow/eco_patch.tcl'

# ROUND, INPUT, SCRIPT: a closing round in its folder ROUND on the extracted parasitics of the
# layout INPUT, its func session and then its shift session
close_round = export ROUTE_PASSES=$(ECO_ROUTE_PASSES) CLOSE_SETUP_MARGIN=$(CLOSE_SETUP_MARGIN) && \
  rm -rf $(1) && mkdir -p $(1) && cp $(2) $(1)/finish.odb && \
  for view in ss tt ff; do FLOW_DIR=$(1) VIEWS_FROM=finish VIEWS_LIBERTY=0 HANDOFF_DIR=$(1)/extracted \
    VIEW=$$view $(OPENROAD) flow/views.tcl || exit 1; done && \
  FLOW_DIR=$(1) flow/sessions.sh $(1)/eco_access_nets.txt -- $(OPENROAD) $(3) && \
  FLOW_DIR=$(1) ECO_MODE=shift flow/sessions.sh $(1)/eco_shift_access_nets.txt -- $(OPENROAD) $(3)

# The closing round (flow/eco_close.tcl) reads the patched layout with its own extracted
# parasitics, repairs slew and capacitance as the patch round does, the clock-pin slew and
# the spread of the registers that drive output ports (flow/clock_close.tcl), and setup and
# hold with a setup margin in func, and hold in shift.
ECO_CLOSE = $(FLOW)/eco_close
CLOSE_SETUP_MARGIN ?= 0.1

eco-close: eco
	@$(STAGE) eco-close $(ECO_CLOSE)/final.odb flow/common.tcl flow/eco.tcl flow/eco_close.tcl flow/clock_close.tcl flow/eco_touched.tcl flow/electrical.tcl \
	  flow/views.tcl flow/route_common.tcl flow/sessions.sh $(ECO_PATCH)/final.odb.hash $(SDC) constraints/func.sdc constraints/shift.sdc \
	  $(VIEWS) ROUTE_FROM=$(ROUTE_FROM) ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_PASSES=$(ECO_ROUTE_PASSES) \
	  CLOSE_SETUP_MARGIN=$(CLOSE_SETUP_MARGIN) -- \
	  bash -c '$(call close_round,$(ECO_CLOSE),$(ECO_PATCH)/final.odb,flow/eco_close.tcl)'

# The final round (flow/eco_final.tcl) reads the closing round's layout with its own
# extracted parasitics, buffers the slow drivers at their largest size on the paths under
# the setup margin and repairs setup and hold again in func, and hold in shift, and writes
# the final database, DEF and netlists.
ECO_FINAL = $(FLOW)/eco_final
FINAL_SLOW_SLEW ?= 0.9

eco-final: eco-close
	@$(STAGE) eco-final $(FLOW)/final.odb flow/common.tcl flow/eco.tcl flow/eco_final.tcl flow/eco_touched.tcl flow/electrical.tcl \
	  flow/views.tcl flow/route_common.tcl flow/sessions.sh $(ECO_CLOSE)/final.odb.hash $(SDC) constraints/func.sdc constraints/shift.sdc \
	  $(VIEWS) ROUTE_FROM=$(ROUTE_FROM) ROUTE_THREADS=$(ROUTE_THREADS) ROUTE_PASSES=$(ECO_ROUTE_PASSES) \
	  CLOSE_SETUP_MARGIN=$(CLOSE_SETUP_MARGIN) FINAL_SLOW_SLEW=$(FINAL_SLOW_SLEW) -- \
	  bash -c 'export FINAL_SLOW_SLEW=$(FINAL_SLOW_SLEW) && \
	    $(call close_round,$(ECO_FINAL),$(ECO_CLOSE)/final.odb,flow/eco_final.tcl) && \
	    cp $(ECO_FINAL)/final.odb $(ECO_FINAL)/final.def $(ECO_FINAL)/final.v $(ECO_FINAL)/final_pg.v $(FLOW)/'

gds: eco-final
	@$(STAGE) gds $(FLOW)/final.gds flow/gds.py $(FLOW)/final.odb.hash $(VIEWS) -- \
	  $(PYTHON_EXE) flow/gds.py $(FLOW)/final.def $(FLOW)/final.gds

# the routed layout picture in the documents
layout-picture: gds
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW)/final.gds doc/images/layout.png 2400
