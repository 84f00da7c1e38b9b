ROUTE_FROM ?= $(if $(wildcard mk/cts.mk),cts,place)
ROUTE_THREADS ?= 6
HANDOFF_DIR ?= build/handoff
ECO_SPEF_DIR ?= $(HANDOFF_DIR)
PYTHON_EXE ?= python3
export ROUTE_FROM ROUTE_THREADS HANDOFF_DIR ECO_SPEF_DIR

.PHONY: route-global route finish eco gds views-handoff

# global routing and antenna repair, judged on its overflow before detailed routing starts
route-global: $(ROUTE_FROM)
	@$(STAGE) route-global $(FLOW)/route_global.odb flow/common.tcl flow/route_global.tcl \
	  $(FLOW)/$(ROUTE_FROM).odb.hash ROUTE_FROM=$(ROUTE_FROM) -- \
	  $(OPENROAD) flow/route_global.tcl

route: route-global
	@$(STAGE) route $(FLOW)/route.odb flow/common.tcl flow/route.tcl $(FLOW)/route_global.odb.hash \
	  ROUTE_THREADS=$(ROUTE_THREADS) -- \
	  $(OPENROAD) flow/route.tcl

finish: route
	@$(STAGE) finish $(FLOW)/final.odb flow/common.tcl flow/finish.tcl $(FLOW)/route.odb.hash -- \
	  $(OPENROAD) flow/finish.tcl

gds: finish
	@$(STAGE) gds $(FLOW)/final.gds flow/gds.py $(FLOW)/final.odb.hash $(VIEWS) -- \
	  $(PYTHON_EXE) flow/gds.py $(FLOW)/final.def $(FLOW)/final.gds

# one session for each corner and each mode
views-handoff: finish
	@$(STAGE) views-handoff $(HANDOFF_DIR)/edp_rx_lane_pins.txt flow/common.tcl flow/views.tcl \
	  $(FLOW)/final.odb.hash constraints/func.sdc constraints/shift.sdc $(VIEWS) ROUTE_FROM=$(ROUTE_FROM) -- \
	  bash -c 'for view in ss tt ff func shift abstract; do VIEW=$$view $(OPENROAD) flow/views.tcl || exit 1; done'

eco: views-handoff
	@$(STAGE) eco $(FLOW)/eco.odb flow/common.tcl flow/eco.tcl $(FLOW)/final.odb.hash \
	  $(HANDOFF_DIR)/edp_rx_lane_pins.txt.hash $(SDC) $(VIEWS) ROUTE_FROM=$(ROUTE_FROM) ROUTE_THREADS=$(ROUTE_THREADS) -- \
	  $(OPENROAD) flow/eco.tcl
