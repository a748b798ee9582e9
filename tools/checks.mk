# The simulator runs through this wrapper; its options live there.
SIMULATE := tools/simulate.sh
SCAN_LANE_NETLIST ?= build/rast_lane/route/rast_lane.v
SCAN_TOP_NETLIST ?= build/fanon_rast/metal/fanon_rast.v

.PHONY: scan-check scan-check-fails reset-check reset-check-fails

# SCAN SHIFT
scan-check:
	python3 tests/scan/scan_check.py --simulator $(SIMULATE) --lane $(SCAN_LANE_NETLIST) --top $(SCAN_TOP_NETLIST) \
	  --work build/scan_sim

# One lane chain is cut in its middle, so the check must fail.
scan-check-fails:
	python3 tests/scan/cut_chain.py --netlist $(SCAN_LANE_NETLIST) --chain 1 --out build/scan_sim/cut/rast_lane.v
	python3 tests/scan/scan_check.py --simulator $(SIMULATE) --lane build/scan_sim/cut/rast_lane.v \
	  --work build/scan_sim/cut/run > build/scan_sim/cut/check.txt; status=$$?; cat build/scan_sim/cut/check.txt; \
	  test $$status -ne 0
	grep -q '^rast_lane chain 1: broken.*no pattern out: FAIL' build/scan_sim/cut/check.txt

# FOUR-STATE RESET
reset-check:
	python3 tests/reset/reset_check.py --simulator $(SIMULATE) --work build/reset_sim

# The result queue's valid register loses its reset, so res_tvalid must come out unknown; the idle level's second
# register holds its own value, so STATUS bit 3 must read unknown.
reset-check-fails:
	mkdir -p build/reset_sim/damaged
	sed "/entry_valid <= 3'b000;/d" rtl/top/resolve_unit.v > build/reset_sim/damaged/resolve_unit.v
	! cmp -s rtl/top/resolve_unit.v build/reset_sim/damaged/resolve_unit.v
	python3 tests/reset/reset_check.py --simulator $(SIMULATE) --work build/reset_sim/damaged \
	  --replace build/reset_sim/damaged/resolve_unit.v > build/reset_sim/damaged/check.txt; status=$$?; \
	  cat build/reset_sim/damaged/check.txt; test $$status -ne 0
	grep -q '^res_tvalid unknown' build/reset_sim/damaged/check.txt
	mkdir -p build/reset_sim/idle_damaged
	sed "s/slice_busy <= work_seen;/slice_busy <= work_seen | slice_busy;/" rtl/top/clk_status.v \
	  > build/reset_sim/idle_damaged/clk_status.v
	! cmp -s rtl/top/clk_status.v build/reset_sim/idle_damaged/clk_status.v
	python3 tests/reset/reset_check.py --simulator $(SIMULATE) --work build/reset_sim/idle_damaged \
	  --replace build/reset_sim/idle_damaged/clk_status.v > build/reset_sim/idle_damaged/check.txt; status=$$?; \
	  cat build/reset_sim/idle_damaged/check.txt; test $$status -ne 0
	grep -q '^STATUS bit 3 unknown' build/reset_sim/idle_damaged/check.txt
