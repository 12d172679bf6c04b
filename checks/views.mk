# HAND-OFF VIEWS READ BACK
# The views are read as the top will read them and compared with the routed block. The check has no
# prerequisites, so that it never rebuilds the views it judges: run it after make views.
VIEWS_DIR ?= $(PNR_DIR)/handoff
VIEWS_LAYOUT ?= $(PNR_DIR)/final.odb
VIEWS_LEF ?= $(PNR_TECH_LEF) $(PNR_CELL_LEF) $(PNR_SRAM_LEF)
VIEWS_SRAM_LIBERTY ?= $(PNR_SRAM_LIB)
VIEWS_MODEL_SDC ?= $(HANDOFF_SDC)
VIEWS_CORNERS ?= $(HANDOFF_CORNERS)
VIEWS_CELL_LIBERTY ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib
VIEWS_PARASITICS ?= $(PNR_VIEW_PARASITICS)
VIEWS_WORK ?= $(CHECK_DIR)/views
VIEWS_REPORT ?= $(VIEWS_DIR)/views_check.txt
VIEWS_JOBS ?= 4

# Port paths compared between the model and the block: a mesh input and outputs, the local port,
# the AXI4-Lite port, and both resets.
VIEWS_PORTS ?= north_in_flit_i[0] north_out_flit_o[0] east_in_credit_o[0] local_in_flit_i[0] local_out_flit_o[0] \
  axi_wdata_i[0] axi_rdata_o[0] rst_ni rst_cfg_ni

# The model's check tables are indexed by clock and data slew, both ideal here as when the models
# were written, so setup and hold are read on the first index point. Its clock-to-output tables
# are anchored at the block's arrival under the SDC's loads, where they are read here. Away from
# that point linear interpolation of the port driver's delay is off by a few ps. The port drivers
# are left out on both sides, so they add nothing to the arcs.
VIEWS_TOLERANCE ?= 0.015

# The model is timed beside a flop of the kit that stands in for the block's budget reference
# register, with that register's clock arrival from the latency view.
VIEWS_REFERENCE_REGISTER ?= sky130_fd_sc_hd__dfxtp_1

# The resets are bounded by set_max_delay alone and have no input delay.
VIEWS_ASYNC_INPUTS ?= rst_ni rst_cfg_ni

VIEWS_ARGUMENTS = --layout $(VIEWS_LAYOUT) $(foreach lef,$(VIEWS_LEF),--lef $(lef)) \
  --sram-liberty $(VIEWS_SRAM_LIBERTY) --cell-liberty '$(VIEWS_CELL_LIBERTY)' --model-sdc $(VIEWS_MODEL_SDC) \
  $(foreach corner,$(VIEWS_CORNERS),--corner $(corner)) $(foreach port,$(VIEWS_PORTS),--port '$(port)') \
  --tolerance $(VIEWS_TOLERANCE) --reference-register $(VIEWS_REFERENCE_REGISTER) \
  $(foreach port,$(VIEWS_ASYNC_INPUTS),--async-input $(port)) \
  --edge-layer N:met4 --edge-layer S:met4 --edge-layer W:met3 --edge-layer E:met3 --keep-out 200 \
  --shell "$(CHECK_LAYOUT_SHELL)" --jobs $(VIEWS_JOBS)

check-views:
	$(CHECK_PYTHON) checks/views.py --views $(VIEWS_DIR) $(if $(VIEWS_PARASITICS),--parasitics $(VIEWS_PARASITICS)) \
	  $(VIEWS_ARGUMENTS) --work $(VIEWS_WORK) --report $(VIEWS_REPORT)

# BAD VIEWS
# Copies of the views with one pin dropped from the abstract, one port renamed in the functional
# SDC, one pin dropped from the slow model and the bound of rst_ni made 2 ns looser in it, and the
# slow model named as the typical one. The other views are linked, not copied.
VIEWS_BAD = $(CHECK_DIR)/bad/views

check-views-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	for view in $(abspath $(wildcard $(VIEWS_DIR)/mesh_router*.* $(VIEWS_DIR)/space_grade.tcl)); do \
	  ln -s $$view $(VIEWS_BAD)/; done
	rm $(VIEWS_BAD)/mesh_router.lef $(VIEWS_BAD)/mesh_router_func.sdc $(VIEWS_BAD)/mesh_router_ss_100C_1v60.lib \
	  $(VIEWS_BAD)/mesh_router_tt_025C_1v80.lib
	sed '/^  PIN north_in_flit_i\[7\]$$/,/^  END north_in_flit_i\[7\]$$/d' $(VIEWS_DIR)/mesh_router.lef \
	  > $(VIEWS_BAD)/mesh_router.lef
	sed 's/\[get_ports scan_en_i\]/[get_ports scan_enable_i]/' $(VIEWS_DIR)/mesh_router_func.sdc \
	  > $(VIEWS_BAD)/mesh_router_func.sdc
	sed '/^    pin("axi_arvalid_i") {$$/,/^    }$$/d' $(VIEWS_DIR)/mesh_router_ss_100C_1v60.lib \
	  | awk '/^    pin\("rst_ni"\) \{$$/ { reset = 1 } reset && /^    }$$/ { reset = 0 } \
	    reset && /^ *"|values\(/ { line = ""; while (match($$0, /-?[0-9]+\.[0-9]+/)) { \
	      line = line substr($$0, 1, RSTART - 1) sprintf("%.5f", substr($$0, RSTART, RLENGTH) - 2.0); \
	      $$0 = substr($$0, RSTART + RLENGTH) } $$0 = line $$0 } { print }' \
	  > $(VIEWS_BAD)/mesh_router_ss_100C_1v60.lib
	sed 's/^library (mesh_router_ss_100C_1v60)/library (mesh_router_tt_025C_1v80)/' \
	  $(VIEWS_DIR)/mesh_router_ss_100C_1v60.lib > $(VIEWS_BAD)/mesh_router_tt_025C_1v80.lib
	! cmp -s $(VIEWS_DIR)/mesh_router.lef $(VIEWS_BAD)/mesh_router.lef
	! cmp -s $(VIEWS_DIR)/mesh_router_func.sdc $(VIEWS_BAD)/mesh_router_func.sdc
	! cmp -s $(VIEWS_DIR)/mesh_router_ss_100C_1v60.lib $(VIEWS_BAD)/mesh_router_ss_100C_1v60.lib
	grep -q '^library (mesh_router_tt_025C_1v80)' $(VIEWS_BAD)/mesh_router_tt_025C_1v80.lib
	! $(CHECK_PYTHON) checks/views.py --views $(VIEWS_BAD) $(VIEWS_ARGUMENTS) \
	  --work $(VIEWS_BAD)/views_check --report $(VIEWS_BAD)/views_check.txt > $(VIEWS_BAD)/views_check.log
	grep 'FAIL' $(VIEWS_BAD)/views_check.log
	grep -q 'FAIL abstract: no PIN for port north_in_flit_i\[7\]$$' $(VIEWS_BAD)/views_check.log
	grep -q 'FAIL func SDC: .*scan_enable_i.* not found' $(VIEWS_BAD)/views_check.log
	grep -q 'FAIL ss_100C_1v60 Liberty: no pin axi_arvalid_i$$' $(VIEWS_BAD)/views_check.log
	grep -q 'FAIL tt_025C_1v80 Liberty: nom_voltage 1.6, wanted 1.8$$' $(VIEWS_BAD)/views_check.log
	grep -q 'FAIL timing: north_in_flit_i\[0\] setup at tt_025C_1v80: model and block differ' $(VIEWS_BAD)/views_check.log
	grep -q 'FAIL timing: rst_ni setup at ss_100C_1v60: model and block differ by -2\.0' $(VIEWS_BAD)/views_check.log
	grep -q '^views: FAIL$$' $(VIEWS_BAD)/views_check.log

.PHONY: check-views check-views-bad
