# Equivalence of the placed lane with its RTL

EQUIV_RTL = $(wildcard rtl/ddu_lane*.v) rtl/ddu_clock_gate.v rtl/ddu_sram_cov.v rtl/ddu_sram_weight.v
EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 900
EQUIV_LANE_DIR = $(FLOW_BUILD)/ddu_lane/equiv
EQUIV_LANE_SYNTH = $(dir $(LANE_NETLIST))

# Prove a lane netlist without scan outputs equal to the RTL: $(call equiv_lane,NETLIST,WORK_DIR). eqcheck
# refuses a path through a symbolic link and inputs in its working folder, so it runs in the resolved
# folder with its inputs in in/. The status is that of eqcheck: 0 equivalent, 1 different, 2 no answer,
# 3 to 5 refused or not run.
define equiv_lane
	set -e; work=$$(realpath -m $(2)); rm -rf $$work; mkdir -p $$work/in; \
	echo "equivalence: reference from the RTL"; \
	$(SYNTH_EXE) ref --top ddu_lane $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    -o $$work/in/ddu_lane_ref.v --findings $$work/in/ddu_lane_ref.findings $(EQUIV_RTL) > $$work/ref.log 2>&1 \
	    || { tail -n 20 $$work/ref.log; exit 5; }; \
	cp $(1) $$work/in/ddu_lane_placed.v; \
	cp -r $(EQUIV_LANE_SYNTH)stages $$work/in/stages; \
	cp -r $(EQUIV_LANE_SYNTH)hints $$work/in/hints; \
	sed -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|; s|,]|]|" \
	    -e "s|@THREADS@|$(EQUIV_THREADS)|; s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
	    tools/equiv_lane.yaml.in > $$work/job.yaml; \
	echo "equivalence: $(1) against the RTL in $$work"; \
	cd $$work; status=0; $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
	grep -h "Verdict" eqcheck.out || tail -n 20 eqcheck.out; \
	echo "equivalence: exit $$status"; exit $$status
endef

.PHONY: equiv-lane equiv-lane-selftest
equiv-lane: $(LANE_PLACED_NETLIST) $(LANE_NETLIST) tools/equiv_lane.yaml.in
	@$(call equiv_lane,$(LANE_PLACED_NETLIST:.v=_without_scan_out.v),$(EQUIV_LANE_DIR))

# Change one NAND2 of the netlist into a NOR2, once the last one and once the first, each in a copy. The
# check must find the last one different (exit 1). On the first one, since the port buffers came in,
# eqcheck relates no registers and gives no answer (exit 2), which is kept as a listed miss: that copy
# must not pass, and its exit is printed.
equiv_mutant = sed '0,/^ *sg13g2_nand2_1 /s//  sg13g2_nor2_1 /'

equiv-lane-selftest: $(LANE_PLACED_NETLIST) $(LANE_NETLIST) tools/equiv_lane.yaml.in
	mkdir -p $(EQUIV_LANE_DIR)_selftest_input
	tac $(LANE_PLACED_NETLIST:.v=_without_scan_out.v) | $(equiv_mutant) | tac \
	    > $(EQUIV_LANE_DIR)_selftest_input/ddu_lane_last_gate_changed.v
	$(equiv_mutant) $(LANE_PLACED_NETLIST:.v=_without_scan_out.v) \
	    > $(EQUIV_LANE_DIR)_selftest_input/ddu_lane_first_gate_changed.v
	! cmp -s $(LANE_PLACED_NETLIST:.v=_without_scan_out.v) $(EQUIV_LANE_DIR)_selftest_input/ddu_lane_last_gate_changed.v
	! cmp -s $(LANE_PLACED_NETLIST:.v=_without_scan_out.v) $(EQUIV_LANE_DIR)_selftest_input/ddu_lane_first_gate_changed.v
	@status=0; ( $(call equiv_lane,$(EQUIV_LANE_DIR)_selftest_input/ddu_lane_last_gate_changed.v,$(EQUIV_LANE_DIR)_selftest) ) \
	    || status=$$?; \
	if [ $$status -eq 1 ]; then echo "equivalence selftest: the last changed gate was found"; \
	else echo "equivalence selftest: FAIL, exit $$status on the last changed gate where 1 was expected"; exit 1; fi
	@status=0; ( $(call equiv_lane,$(EQUIV_LANE_DIR)_selftest_input/ddu_lane_first_gate_changed.v,$(EQUIV_LANE_DIR)_selftest_first) ) \
	    || status=$$?; \
	case $$status in \
	    1) echo "equivalence selftest: the first changed gate was found";; \
	    2) echo "equivalence selftest: listed miss, no answer on the first changed gate (exit 2), which does not pass";; \
	    *) echo "equivalence selftest: FAIL, exit $$status on the first changed gate"; exit 1;; \
	esac
