LEVEL ?= vlu_bank
DATABASE ?= build/$(LEVEL)/3_place.odb
CHECK_OUT ?= build/checks
# Own checks of another stepping write under a folder of their own.
CHECKS_DIR ?= build/checks
CHECK_THREADS := 4
check_openroad = openroad -no_init -exit -threads $(CHECK_THREADS)

.PHONY: check-floorplan check-floorplan-bad four-state four-state-bad

# FLOORPLAN AND SCAN
# The database is not built here. CI places it first, and a missing one fails the check.
check-floorplan:
	@mkdir -p $(CHECK_OUT)
	@LEVEL=$(LEVEL) DATABASE=$(DATABASE) $(check_openroad) scripts/check_floorplan.tcl > $(CHECK_OUT)/floorplan_$(LEVEL).log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|SKIP|INFO|  chain|check_floorplan)' $(CHECK_OUT)/floorplan_$(LEVEL).log; \
	test $$status -eq 0 && grep -q '^check_floorplan $(LEVEL): 0 failed' $(CHECK_OUT)/floorplan_$(LEVEL).log

# A copy of the placed bank with an input pin on the east edge, one SRAM mirrored and 3,000 more buffers must fail on exactly those items.
bad_floorplan := $(CHECK_OUT)/floorplan_bad
check-floorplan-bad:
	@rm -rf $(bad_floorplan)
	@mkdir -p $(bad_floorplan)
	DATABASE=build/vlu_bank/3_place.odb OUT=$(bad_floorplan) $(check_openroad) tests/cases/floorplan_bad.tcl > $(bad_floorplan)/break.log 2>&1
	test -f $(bad_floorplan)/3_place.odb
	! LEVEL=vlu_bank DATABASE=$(bad_floorplan)/3_place.odb $(check_openroad) scripts/check_floorplan.tcl > $(bad_floorplan)/check.log 2>&1
	grep -E '^FAIL' $(bad_floorplan)/check.log
	grep -q '^FAIL input_pins_west .*load_valid:east' $(bad_floorplan)/check.log
	grep -q '^FAIL sram_orientation .*MY' $(bad_floorplan)/check.log
	grep -q '^FAIL utilization .* at placement' $(bad_floorplan)/check.log
	@echo "PASS check-floorplan-bad: the broken copy fails input_pins_west, sram_orientation and utilization"

# FOUR-STATE SIMULATION
four-state:
	scripts/four_state.sh $(CHECKS_DIR)/four_state

# The same run on a copy of the RTL whose fill input register has no reset must find fill_ready unknown.
bad_four_state := $(CHECKS_DIR)/four_state_bad
four-state-bad:
	@rm -rf $(bad_four_state)
	@mkdir -p $(bad_four_state)/source
	cp -r rtl $(bad_four_state)/source/
	patch -p1 -d $(bad_four_state)/source < tests/cases/four_state_fill_without_reset.patch
	! scripts/four_state.sh $(bad_four_state) $(bad_four_state)/source > $(bad_four_state)/result.log 2>&1
	cat $(bad_four_state)/result.log
	grep -q '^UNKNOWN fill_ready' $(bad_four_state)/result.log
	grep -q '^FAIL four_state [0-9]* unknown' $(bad_four_state)/result.log
	@echo "PASS four-state-bad: the run without the fill register's reset fails on fill_ready"

# SCAN SHIFT
# Each chain shifts a pattern from its scan input to its scan output. The top's chains run through the bank's, so the bank's database and chain report come along.
BANK_SCAN_DATABASE ?= build/vlu_bank/6_final.odb
TOP_SCAN_DATABASE ?= build/vlu/6_final.odb

scan-shift-bank:
	scripts/scan_shift.sh $(CHECKS_DIR)/scan_shift_bank $(BANK_SCAN_DATABASE) build/vlu_bank/reports/scan_chains.txt

scan-shift-top:
	scripts/scan_shift.sh $(CHECKS_DIR)/scan_shift_top $(TOP_SCAN_DATABASE) build/vlu/reports/scan_chains.txt $(BANK_SCAN_DATABASE) build/vlu_bank/reports/scan_chains.txt

# Two flops of different chains trade scan inputs. The script then passes only if exactly those two chains fail.
scan-shift-bad:
	scripts/scan_shift.sh --bad $(CHECKS_DIR)/scan_shift_bad $(BANK_SCAN_DATABASE) build/vlu_bank/reports/scan_chains.txt

.PHONY: scan-shift-bank scan-shift-top scan-shift-bad

# OWN MEASUREMENTS
# Each reads the sign-off output folder of a level (layout/final.v, layout/final.odb, parasitics/SS.spef and FF.spef) and the bank's timing views. Missing inputs fail.
TOP_SIGNOFF ?= build/signoff/vlu
BANK_SIGNOFF ?= build/signoff/vlu_bank
BANK_VIEWS ?= build/vlu_bank/views
MEASURE_THREADS := 2
flat_sta = sta -no_init -no_splash -threads $(MEASURE_THREADS) -exit

.PHONY: flat-timing flat-timing-bad vt-share vt-share-bad clock-report clock-report-bad ready-reserve ready-reserve-bad netlist-bench netlist-bench-bad

# FLAT TIMING
# Both levels' netlists linked into one design, each bank copy with the bank's parasitics, in every mode at SS and FF.
flat-timing:
	THREADS=$(MEASURE_THREADS) scripts/flat_timing.sh $(CHECKS_DIR)/flat_timing $(TOP_SIGNOFF) $(BANK_SIGNOFF)

# The top's FF parasitics with the wire into u_bank5's clock pin made a hundred thousand times more resistive, as an almost open via. That bank then captures late, so the worst hold at FF must move inside it.
bad_flat := $(CHECKS_DIR)/flat_timing_bad
flat-timing-bad:
	@rm -rf $(bad_flat)
	@mkdir -p $(bad_flat)/vlu/layout $(bad_flat)/vlu/parasitics
	ln -s $(abspath $(TOP_SIGNOFF)/layout/final.v) $(bad_flat)/vlu/layout/final.v
	tclsh tests/cases/spef_edit.tcl $(TOP_SIGNOFF)/parasitics/FF.spef $(bad_flat)/vlu/parasitics/FF.spef - 100000 u_bank5:clk
	! MODES=func CORNERS=FF THREADS=$(MEASURE_THREADS) scripts/flat_timing.sh $(bad_flat)/run $(bad_flat)/vlu $(BANK_SIGNOFF) > $(bad_flat)/result.log 2>&1
	grep -E '^(FAIL|flat_timing)' $(bad_flat)/result.log
	grep -qE '^FAIL hold/func/FF worst -[0-9.]+ ps at u_bank5/' $(bad_flat)/result.log
	@echo "PASS flat-timing-bad: the slow clock into u_bank5 fails hold at FF inside that bank"

# VT SHARE
vt-share:
	tclsh scripts/vt_share.tcl vlu_bank $(BANK_SIGNOFF)/layout/final.v vlu $(TOP_SIGNOFF)/layout/final.v

# A copy of the bank netlist with every third LVT cell made SLVT must fail the bank and pass the top.
bad_vt := $(CHECKS_DIR)/vt_share_bad
vt-share-bad:
	@rm -rf $(bad_vt)
	@mkdir -p $(bad_vt)
	awk '/^ +[A-Za-z0-9]+_ASAP7_75t_L / && ++count % 3 == 0 { sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ") } { print }' $(BANK_SIGNOFF)/layout/final.v > $(bad_vt)/final.v
	! tclsh scripts/vt_share.tcl vlu_bank $(bad_vt)/final.v vlu $(TOP_SIGNOFF)/layout/final.v > $(bad_vt)/result.log
	cat $(bad_vt)/result.log
	grep -q '^FAIL slvt_share/vlu_bank ' $(bad_vt)/result.log
	grep -q '^PASS slvt_share/vlu ' $(bad_vt)/result.log
	@echo "PASS vt-share-bad: the bank with a third of its LVT cells made SLVT fails its share"

# CLOCK REPORT
# Insertion delay and skew of each level's registers, for the README. It fails only when it can't run.
clock-report:
	THREADS=$(MEASURE_THREADS) scripts/clock_report.sh $(CHECKS_DIR)/clock_report $(BANK_SIGNOFF) $(TOP_SIGNOFF) $(BANK_VIEWS)

# The bank's SS parasitics without the net from its clock port must fail on exactly that clock net.
bad_clock := $(CHECKS_DIR)/clock_report_bad
clock-report-bad:
	@rm -rf $(bad_clock)
	@mkdir -p $(bad_clock)/vlu_bank/layout $(bad_clock)/vlu_bank/parasitics
	ln -s $(abspath $(BANK_SIGNOFF)/layout/final.odb) $(bad_clock)/vlu_bank/layout/final.odb
	tclsh tests/cases/spef_edit.tcl $(BANK_SIGNOFF)/parasitics/SS.spef $(bad_clock)/vlu_bank/parasitics/SS.spef clk drop
	! CLOCK_LEVELS=vlu_bank CORNERS=SS THREADS=$(MEASURE_THREADS) scripts/clock_report.sh $(bad_clock)/run $(bad_clock)/vlu_bank $(TOP_SIGNOFF) $(BANK_VIEWS) > $(bad_clock)/result.log 2>&1
	grep -E '^(FAIL|  clock net|clock_report)' $(bad_clock)/result.log
	grep -q '^FAIL clock_parasitics/vlu_bank/SS ' $(bad_clock)/result.log
	grep -qx '  clock net without full parasitics: clk' $(bad_clock)/result.log
	@echo "PASS clock-report-bad: the bank without its clock port's parasitics fails on that net"

# READY, GRANT AND W-CAPTURE RESERVE
ready-reserve:
	@mkdir -p $(CHECKS_DIR)/ready_reserve
	@TOP_OUT=$(TOP_SIGNOFF) BANK_OUT=$(BANK_SIGNOFF) OUT=$(CHECKS_DIR)/ready_reserve $(flat_sta) scripts/ready_reserve.tcl > $(CHECKS_DIR)/ready_reserve/result.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|ready_reserve)' $(CHECKS_DIR)/ready_reserve/result.log; \
	test $$status -eq 0 && grep -q '^ready_reserve: 0 failed' $(CHECKS_DIR)/ready_reserve/result.log

# The top's SS parasitics with req0_ready's wire made a thousand times more resistive must fail the ready group at req0_ready. The grant and W-capture groups must read as they do on the unchanged parasitics.
bad_reserve := $(CHECKS_DIR)/ready_reserve_bad
ready-reserve-bad:
	@rm -rf $(bad_reserve)
	@mkdir -p $(bad_reserve)/vlu/layout $(bad_reserve)/vlu/parasitics
	ln -s $(abspath $(TOP_SIGNOFF)/layout/final.v) $(bad_reserve)/vlu/layout/final.v
	tclsh tests/cases/spef_edit.tcl $(TOP_SIGNOFF)/parasitics/SS.spef $(bad_reserve)/vlu/parasitics/SS.spef req0_ready 1000
	-TOP_OUT=$(TOP_SIGNOFF) BANK_OUT=$(BANK_SIGNOFF) OUT=$(bad_reserve)/unchanged $(flat_sta) scripts/ready_reserve.tcl > $(bad_reserve)/unchanged.log 2>&1
	! TOP_OUT=$(bad_reserve)/vlu BANK_OUT=$(BANK_SIGNOFF) OUT=$(bad_reserve)/run $(flat_sta) scripts/ready_reserve.tcl > $(bad_reserve)/result.log 2>&1
	grep -E '^(PASS|FAIL|ready_reserve)' $(bad_reserve)/result.log
	grep -q '^FAIL reserve/ready .* to req0_ready ' $(bad_reserve)/result.log
	grep -q '^PASS reserve/ready ' $(bad_reserve)/unchanged.log
	diff <(grep -E '^(PASS|FAIL) reserve/(grant|w_capture)' $(bad_reserve)/unchanged.log) <(grep -E '^(PASS|FAIL) reserve/(grant|w_capture)' $(bad_reserve)/result.log)
	@echo "PASS ready-reserve-bad: the slow req0_ready wire fails the ready reserve and moves nothing else"

# LATENCY AND THROUGHPUT ON THE NETLIST
netlist-bench:
	THREADS=$(MEASURE_THREADS) scripts/netlist_bench.sh $(CHECKS_DIR)/netlist_bench $(TOP_SIGNOFF)/layout/final.v $(BANK_SIGNOFF)/layout/final.v

# The top netlist inside a wrapper that registers every result output twice more must fail on latency alone.
bad_bench := $(CHECKS_DIR)/netlist_bench_bad
netlist-bench-bad:
	@rm -rf $(bad_bench)
	@mkdir -p $(bad_bench)
	sed 's/^module vlu (/module vlu_inner (/' $(TOP_SIGNOFF)/layout/final.v > $(bad_bench)/vlu_inner.v
	grep -q '^module vlu_inner (' $(bad_bench)/vlu_inner.v
	! THREADS=$(MEASURE_THREADS) scripts/netlist_bench.sh $(bad_bench)/run $(bad_bench)/vlu_inner.v $(BANK_SIGNOFF)/layout/final.v tests/cases/two_result_stages.sv > $(bad_bench)/result.log 2>&1
	grep -E '^(PASS|FAIL|netlist_bench)' $(bad_bench)/result.log
	grep -q '^FAIL latency 8 cycles' $(bad_bench)/result.log
	grep -q '^PASS throughput ' $(bad_bench)/result.log
	@echo "PASS netlist-bench-bad: two more result stages fail the latency bound"
