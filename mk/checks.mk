# SIMULATOR
# tools/xcheck.mk sets CHECK_SIM. Without it the simulation checks fail.
-include tools/xcheck.mk

# LAYOUT UNDER CHECK
# The final DEF once it exists, before that the newest placed DEF.
CHECK_DIR ?= build/checks
CHECK_RTL ?= rtl
CHECK_PLACED := $(wildcard build/cfp/*/place.def build/cfp/*/*/3_place.def)
CHECK_PLACED_DEF := $(if $(CHECK_PLACED),$(firstword $(shell ls -t $(CHECK_PLACED))))
CHECK_DEF ?= $(or $(wildcard $(FINAL_DEF)),$(CHECK_PLACED_DEF))
CHECK_SPEF ?= $(if $(wildcard $(FINAL_DEF)),$(wildcard $(RESULTS)/6_final.spef))
CHECK_NETLIST ?= $(RESULTS)/6_final.v
CHECK_CHAINS ?= $(RESULTS)/scan_chains.txt
CHECK_OUTLINE_DEF ?= $(PLACE_DEF)
CHECK_OUTLINE_NETLIST ?= $(NETLIST)

.PHONY: checks check-latency check-gates check-xreset check-stage-fill check-vt check-m7 check-fanout check-scan check-outline check-spares hold-census

checks: check-latency check-gates check-xreset check-stage-fill check-vt check-m7 check-fanout check-scan check-outline check-spares

# LINT
# Verilator's full warning set over the RTL and the cell models; any warning
# fails.
.PHONY: lint
lint:
	verilator --lint-only -Wall -I$(CHECK_RTL) $(sort $(wildcard tb/models/*.sv)) \
	  $(patsubst rtl/%,$(CHECK_RTL)/%,$(RTL_FILES)) --top-module cfp

# LATENCY
LATENCY_RUNS := workload gaps-1 underrun-1 first-1

check-latency:
	@test -n "$(CHECK_SIM)" || { echo "latency: FAIL, no simulator command (CHECK_SIM)"; exit 1; }
	python3 scripts/check_latency.py --simulator "$(CHECK_SIM)" --runs $(LATENCY_RUNS) --rtl $(CHECK_RTL) --out $(CHECK_DIR)/latency

# CLOCK-GATE WINDOWS
# The lanes' drain, bank and seam buffer gates, watched over the runs that
# drain, reset mid-group and stall. A seam gate that opens in a group's last
# frame changes no output, so this check is the only one that sees it.
GATE_RUNS := workload gaps-1 underrun-1 reset-1 drainreset-1 first-1

check-gates:
	@test -n "$(CHECK_SIM)" || { echo "gates: FAIL, no simulator command (CHECK_SIM)"; exit 1; }
	python3 scripts/check_gates.py --simulator "$(CHECK_SIM)" --runs $(GATE_RUNS) --rtl $(CHECK_RTL) --out $(CHECK_DIR)/gates

# FOUR-STATE RESET
check-xreset:
	@test -n "$(CHECK_SIM)" || { echo "xcheck: FAIL, no simulator command (CHECK_SIM)"; exit 1; }
	python3 scripts/check_xreset.py --simulator "$(CHECK_SIM)" --rtl $(CHECK_RTL) --out $(CHECK_DIR)/xcheck

# STAGE FILL
# At the period of each speed grade, so the bar is 375 ps at 625 ps and
# 408 ps at 680 ps.
STAGE_FILL_PERIODS := 625 680

.PHONY: $(addprefix check-stage-fill-,$(STAGE_FILL_PERIODS))
check-stage-fill: $(addprefix check-stage-fill-,$(STAGE_FILL_PERIODS))

$(addprefix check-stage-fill-,$(STAGE_FILL_PERIODS)): check-stage-fill-%:
	@test -n "$(CHECK_DEF)" || { echo "stage fill: FAIL, no layout under build/cfp"; exit 1; }
	CORE_PERIOD=$* python3 scripts/check_stage_fill.py $(CHECK_DEF) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) \
	  --out $(CHECK_DIR)/stage_fill_$*

# VT MIX
check-vt:
	@test -n "$(CHECK_DEF)" || { echo "vt: FAIL, no layout under build/cfp"; exit 1; }
	python3 scripts/check_vt.py $(CHECK_DEF)

# M7 RESERVATION
check-m7:
	@test -n "$(CHECK_DEF)" || { echo "m7: FAIL, no layout under build/cfp"; exit 1; }
	python3 scripts/check_m7_reserved.py $(CHECK_DEF)

# FANOUT OF ROTATION, FRAME-INDEX AND VALID REGISTERS
check-fanout:
	@test -f $(CHECK_NETLIST) || { echo "fanout: FAIL, no final netlist"; exit 1; }
	python3 scripts/check_fanout.py $(CHECK_NETLIST)

# SCAN SHIFT THROUGH EVERY CHAIN
check-scan:
	@test -f $(CHECK_NETLIST) || { echo "scan: FAIL, no final netlist"; exit 1; }
	python3 scripts/scan_shift.py $(CHECK_NETLIST) $(CHECK_CHAINS) --models tb/models --work $(CHECK_DIR)/scan

# SPOILT CHAINS
# Each must fail with mismatches on chain 0: the chain list with the middle
# flop of chain 0 left out (and the length field one less), the list with
# that flop and the next one swapped, and the routed netlist with that flop's
# scan input tied low. The simulation's own files are deleted once checked.
SCAN_SPOILT_DIR := $(BUILD)/spoilt/scan
SCAN_SPOILT := $(SCAN_SPOILT_DIR)/drop.log $(SCAN_SPOILT_DIR)/swap.log $(SCAN_SPOILT_DIR)/retie.log

$(SCAN_SPOILT_DIR)/drop.log: $(FINAL_DB) scripts/spoil_scan.py scripts/scan_shift.py FORCE
	@mkdir -p $(@D)
	python3 scripts/spoil_scan.py drop $(CHECK_CHAINS) -o $(@D)/drop_chains.txt > $@.new
	! $(MAKE) --no-print-directory check-scan CHECK_CHAINS=$(@D)/drop_chains.txt CHECK_DIR=$(@D)/drop >> $@.new 2>&1
	rm -rf $(@D)/drop
	grep -m1 "^mismatch: chain 0 " $@.new
	grep "did not shift cleanly" $@.new
	@mv $@.new $@

$(SCAN_SPOILT_DIR)/swap.log: $(FINAL_DB) scripts/spoil_scan.py scripts/scan_shift.py FORCE
	@mkdir -p $(@D)
	python3 scripts/spoil_scan.py swap $(CHECK_CHAINS) -o $(@D)/swap_chains.txt > $@.new
	! $(MAKE) --no-print-directory check-scan CHECK_CHAINS=$(@D)/swap_chains.txt CHECK_DIR=$(@D)/swap >> $@.new 2>&1
	rm -rf $(@D)/swap
	grep -m1 "^order: chain 0 " $@.new
	grep "did not shift cleanly" $@.new
	@mv $@.new $@

$(SCAN_SPOILT_DIR)/retie.log: $(FINAL_DB) scripts/spoil_scan.py scripts/scan_shift.py FORCE
	@mkdir -p $(@D)
	python3 scripts/spoil_scan.py retie $(CHECK_CHAINS) --netlist $(CHECK_NETLIST) -o $(@D)/retie.v > $@.new
	! $(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(@D)/retie.v CHECK_DIR=$(@D)/retie >> $@.new 2>&1
	rm -rf $(@D)/retie $(@D)/retie.v
	grep -m1 "^mismatch: chain 0 " $@.new
	grep "did not shift cleanly" $@.new
	@mv $@.new $@

# OUTLINE, UTILIZATION, PINS AND MACROS
check-outline: $(CHECK_OUTLINE_DEF)
	python3 scripts/check_floorplan.py $(CHECK_OUTLINE_DEF) --netlist $(CHECK_OUTLINE_NETLIST)

# SPARE CELLS
# Every group whole, locked, tied and unloaded, and a spare of each type near
# every register of the handshake and the reset synchronizers. The leakage
# comes from sign-off's power run on the same layout.
SPARE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,L_1x_220121a.lef R_1x_220121a.lef SL_1x_220121a.lef)
SPARE_POWER ?= build/signoff/cfp_1600/power/instances.tsv

check-spares:
	@test -n "$(CHECK_DEF)" || { echo "spare cells: FAIL, no layout under build/cfp"; exit 1; }
	@test -f $(SPARE_POWER) || { echo "spare cells: FAIL, no sign-off power report $(SPARE_POWER)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	python3 scripts/spare_report.py --def $(CHECK_DEF) --lef $(SPARE_LEFS) --mix flow/spare_cells.tcl \
	  --power $(SPARE_POWER) $(if $(SPARE_USED),--used $(SPARE_USED)) --out $(CHECK_DIR)/spares.txt

# HOLD BUFFERS BY PATH CLASS
# A report, not a check: scan input, functional and port paths.
hold-census:
	@test -f $(RESULTS)/6_final.v || { echo "hold census: FAIL, no final netlist"; exit 1; }
	python3 scripts/hold_census.py $(RESULTS)/6_final.v

# FLAT TIMING OF TWO COPIES
# The block's register-to-register paths read alone and inside a top with two
# copies, from the hand-off views, at SS (setup) and FF (hold), one session a
# reading and corner. TWO_COPIES_CLOCK_BUFFER drives each copy's clocks, and
# TWO_COPIES_CLOCK_LOAD (fF) stands in for the top's clock wire to each copy;
# TWO_COPIES_CRPR=off shows the reading of a timer without common path
# pessimism removal.
# A report, not a check: runs/two_copies_flat.rst records what it gave.
.PHONY: two-copies
TWO_COPIES_DIR := $(VIEWS_DIR)/two_copies
TWO_COPIES_CLOCK_BUFFER ?= BUFx12f_ASAP7_75t_L
TWO_COPIES_CLOCK_LOAD ?= 0
TWO_COPIES_CRPR ?= on
TWO_COPIES_READINGS := $(foreach corner,ss ff,alone_$(corner) flat_$(corner))
two-copies: $(foreach reading,$(TWO_COPIES_READINGS),$(TWO_COPIES_DIR)/$(reading).tsv)
	@cat $(TWO_COPIES_DIR)/*.log | grep "^two copies:"

$(TWO_COPIES_DIR)/top.v: $(VIEWS_DIR)/cfp.v scripts/two_copies_top.py
	@mkdir -p $(@D)
	python3 scripts/two_copies_top.py $< --clock-buffer $(TWO_COPIES_CLOCK_BUFFER) -o $@

$(TWO_COPIES_DIR)/%.tsv: $(TWO_COPIES_DIR)/top.v $(VIEWS_DIR)/cfp.spef $(VIEWS_DIR)/cfp_1600_func.sdc flow/two_copies.tcl
	TWO_COPIES_READING=$(firstword $(subst _, ,$*)) TWO_COPIES_CORNER=$(lastword $(subst _, ,$*)) \
	  TWO_COPIES_NETLIST=$(abspath $(VIEWS_DIR)/cfp.v) TWO_COPIES_TOP=$(abspath $<) \
	  TWO_COPIES_SPEF=$(abspath $(VIEWS_DIR)/cfp.spef) TWO_COPIES_SDC=$(abspath $(VIEWS_DIR)/cfp_1600_func.sdc) \
	  TWO_COPIES_CLOCK_LOAD=$(TWO_COPIES_CLOCK_LOAD) TWO_COPIES_CRPR=$(TWO_COPIES_CRPR) TWO_COPIES_REPORT=$(abspath $@) \
	  $(subst VIEWS_LIBS=,TWO_COPIES_LIBS=,$(call views_libs,$(lastword $(subst _, ,$*)))) \
	  sta -no_splash -exit flow/two_copies.tcl > $(@:.tsv=.log) 2>&1 \
	  || { grep -v "^Warning" $(@:.tsv=.log) | tail -5; rm -f $@; exit 1; }

# PATHS BY UNIT AND STAGE
# A report, not a check: every endpoint below +30 ps at SS on sign-off's
# parasitics, summed by unit and end stage, with what limits the worst paths
# of each unit. PATHS_SIGNOFF names the sign-off run whose parasitics and
# endpoint slacks it reads.
PATHS_SIGNOFF ?= build/signoff/cfp_1600
PATHS_DIR ?= $(BUILD)/paths
PATHS_NETLIST ?= $(RESULTS)/6_final.v

.PHONY: paths
paths:
	@test -f $(PATHS_SIGNOFF)/parasitics/SS.spef || { echo "paths: FAIL, no sign-off parasitics in $(PATHS_SIGNOFF)"; exit 1; }
	@test -f $(PATHS_NETLIST) || { echo "paths: FAIL, no routed netlist $(PATHS_NETLIST)"; exit 1; }
	@mkdir -p $(PATHS_DIR)
	PATHS_LIBS="$(FINAL_LIBS)" PATHS_NETLIST=$(abspath $(PATHS_NETLIST)) PATHS_SDC=$(abspath constraints/cfp_func.sdc) \
	  PATHS_SPEF=$(abspath $(PATHS_SIGNOFF)/parasitics/SS.spef) PATHS_SLACK_MAX=30 \
	  PATHS_JSON=$(abspath $(PATHS_DIR)/setup_ss.json) \
	  sta -no_splash -exit flow/path_report.tcl > $(PATHS_DIR)/sta.log 2>&1 || { tail -5 $(PATHS_DIR)/sta.log; exit 1; }
	python3 scripts/path_summary.py $(PATHS_DIR)/setup_ss.json --endpoints $(PATHS_SIGNOFF)/timing/func/SS/sta.tsv \
	  > $(PATHS_DIR)/summary.txt || { cat $(PATHS_DIR)/summary.txt; exit 1; }
	@cat $(PATHS_DIR)/summary.txt
