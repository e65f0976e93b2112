# =============================================================================
# verify.mk : reset, scan shift and clock mux simulations
# =============================================================================

BUILD_DIR   ?= build/prudhoe_map
VERIFY_DIR  := $(BUILD_DIR)/verify
SCAN_DB     ?= $(BUILD_DIR)/6_final.odb
SCAN_CHAINS ?= $(BUILD_DIR)/reports/scan_chains.txt
MUX_SEEDS   ?= 1 2 3 4 5 6 7 8

.PHONY: sim-all sim-four-state sim-scan-shift sim-mux-switch sim-mux-select sim-negative sim-mux-select-negative \
        sim-four-state-negative

sim-all: sim-four-state sim-scan-shift sim-mux-switch sim-mux-select sim-negative

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------

# The reset simulation runs on the synthesized netlist, where an unknown
# condition cannot fall into a reset branch as it does in RTL.
sim-four-state: $(BUILD_DIR)/1_synth.v
	@mkdir -p $(VERIFY_DIR)
	verify/four_state/four_state.sh --netlist $(BUILD_DIR)/1_synth.v --out $(VERIFY_DIR)/four_state 2>&1 \
	    | tee $(VERIFY_DIR)/four_state.log

sim-scan-shift:
	@mkdir -p $(VERIFY_DIR)
	python3 verify/scan_shift/scan_shift.py --db $(SCAN_DB) --chains $(SCAN_CHAINS) \
	    --out $(VERIFY_DIR)/scan_shift 2>&1 | tee $(VERIFY_DIR)/scan_shift.log

sim-mux-switch:
	@mkdir -p $(VERIFY_DIR)
	verify/mux_switch/mux_switch.sh --out $(VERIFY_DIR)/mux_switch --seeds '$(MUX_SEEDS)' 2>&1 \
	    | tee $(VERIFY_DIR)/mux_switch.log

sim-mux-select:
	@mkdir -p $(VERIFY_DIR)
	verify/mux_select/mux_select.sh --out $(VERIFY_DIR)/mux_select --seeds '$(MUX_SEEDS)' 2>&1 \
	    | tee $(VERIFY_DIR)/mux_select.log

# -----------------------------------------------------------------------------
# Negative cases
# -----------------------------------------------------------------------------

# Each simulation must fail on its defect, and for the reason that the defect
# causes: a chain that loses its data after the broken link, a chain order
# that differs from the report, and a short phase at the mux.
NEGATIVE := $(VERIFY_DIR)/negative

sim-negative: sim-mux-select-negative sim-four-state-negative
	@mkdir -p $(NEGATIVE)
	! python3 verify/scan_shift/scan_shift.py --db $(SCAN_DB) --chains $(SCAN_CHAINS) --out $(NEGATIVE)/scan_break \
	    --defect break:3:1000 --only 3 > $(NEGATIVE)/scan_break.log 2>&1
	grep -q 'SCAN FAIL: chain 3: [0-9]* of [0-9]* bits differ' $(NEGATIVE)/scan_break.log
	! python3 verify/scan_shift/scan_shift.py --db $(SCAN_DB) --chains $(SCAN_CHAINS) --out $(NEGATIVE)/scan_swap \
	    --defect swap:5:10 --only 5 > $(NEGATIVE)/scan_swap.log 2>&1
	grep -q 'structure: chain 5: netlist order differs from the report at flop 10 ' $(NEGATIVE)/scan_swap.log
	! verify/mux_switch/mux_switch.sh --out $(NEGATIVE)/mux_switch --seeds '$(MUX_SEEDS)' \
	    --case tests/cases/core_clk_mux_no_sync.sed --on rtl/core_clk_mux.v > $(NEGATIVE)/mux_switch.log 2>&1
	grep -q 'MUX FAIL: .* phase of [0-9]* ps at the core clock mux output' $(NEGATIVE)/mux_switch.log
	@echo "sim-negative: every simulation failed on its defect for the expected reason"

# The reset check must fail on an egress FIFO whose write-side flush state
# has no reset, with that state and egr_valid unknown, and on a MODE flop
# without its core reset. Each defect goes through the synthesis rule in a
# build folder of its own, which takes some minutes.
sim-four-state-negative:
	@mkdir -p $(NEGATIVE)
	! verify/four_state/four_state.sh --out $(NEGATIVE)/four_state --cores $(NUM_CORES) \
	    --case tests/cases/four_state_flush_reset.sed --on rtl/egr_fifo.v > $(NEGATIVE)/four_state.log 2>&1
	grep -q 'FOUR-STATE FAIL: .* unknown egr_valid$$' $(NEGATIVE)/four_state.log
	grep -q 'FOUR-STATE FAIL: .* unknown dut.u_egr_fifo.w_state$$' $(NEGATIVE)/four_state.log
	! verify/four_state/four_state.sh --out $(NEGATIVE)/four_state_mode --cores $(NUM_CORES) \
	    --case tests/cases/four_state_mode_reset.sed --on rtl/core_ctrl.v > $(NEGATIVE)/four_state_mode.log 2>&1
	grep -q 'FOUR-STATE FAIL: .* unknown dut.u_core_ctrl.mode$$' $(NEGATIVE)/four_state_mode.log
	@echo "sim-four-state-negative: the reset check failed on both defects for the expected reason"

# The mux select check must fail on a select that pulses with each register
# answer, and on synchronizers that lose the other branch's enable.
sim-mux-select-negative:
	@mkdir -p $(NEGATIVE)
	! verify/mux_select/mux_select.sh --out $(NEGATIVE)/mux_select_pulse --seeds '$(MUX_SEEDS)' \
	    --case tests/cases/mux_select_ack_pulse.sed --on rtl/core_ctrl.v > $(NEGATIVE)/mux_select_pulse.log 2>&1
	grep -q 'MUX-SELECT FAIL: .* select changed to clk_b while the mux was between branches' $(NEGATIVE)/mux_select_pulse.log
	! verify/mux_select/mux_select.sh --out $(NEGATIVE)/mux_select_overlap --seeds '$(MUX_SEEDS)' \
	    --case tests/cases/mux_select_no_feedback.sed --on rtl/core_clk_mux.v > $(NEGATIVE)/mux_select_overlap.log 2>&1
	grep -q 'MUX-SELECT FAIL: .* enable_a and enable_b both high' $(NEGATIVE)/mux_select_overlap.log
	@echo "sim-mux-select-negative: the select check failed on both defects for the expected reason"

# -----------------------------------------------------------------------------
# Reset flush, interrupt and drop count simulations
# -----------------------------------------------------------------------------

# VERIFY_RTL runs them on another RTL folder. Release 1.0 is the RTL of
# commit 6119cf1, and sim-release-faults shows each of them failing there
# for the fault that it covers.
VERIFY_RTL        ?= rtl
START_STATE_SEEDS ?= 200
DROP_SKEW_SEEDS   ?= 1 2 3 4
RELEASE_1_0       := 6119cf1
RELEASE           := $(VERIFY_DIR)/release_1_0
FAULTS_NEGATIVE   := $(NEGATIVE)/faults

.PHONY: sim-start-state sim-drop-count-skew sim-bench-extra sim-release-faults sim-faults-negative

sim-all: sim-start-state sim-drop-count-skew sim-bench-extra sim-faults-negative

sim-start-state:
	@mkdir -p $(VERIFY_DIR)
	verify/start_state/start_state.sh --rtl $(VERIFY_RTL) --count $(START_STATE_SEEDS) \
	    --out $(VERIFY_DIR)/start_state 2>&1 | tee $(VERIFY_DIR)/start_state.log

sim-drop-count-skew:
	@mkdir -p $(VERIFY_DIR)
	verify/drop_count_skew/drop_count_skew.sh --rtl $(VERIFY_RTL) --seeds '$(DROP_SKEW_SEEDS)' \
	    --out $(VERIFY_DIR)/drop_count_skew 2>&1 | tee $(VERIFY_DIR)/drop_count_skew.log

# The [[extra_bench]] of the sign-off configuration, which the command runs
# only for coverage and mutants
sim-bench-extra:
	@mkdir -p $(VERIFY_DIR)
	verify/bench_rtl/bench_rtl.sh --bench extra --rtl $(VERIFY_RTL) \
	    --out $(VERIFY_DIR)/bench_extra 2>&1 | tee $(VERIFY_DIR)/bench_extra.log

$(RELEASE)/rtl:
	@mkdir -p $(RELEASE)
	git archive $(RELEASE_1_0) rtl | tar -x -C $(RELEASE)

sim-release-faults: $(RELEASE)/rtl
	! verify/bench_rtl/bench_rtl.sh --bench design --rtl $(RELEASE)/rtl --runs test=resets,seed=4 \
	    --out $(RELEASE)/bench_design > $(RELEASE)/bench_design.log 2>&1
	grep -q 'BENCH FAIL: .* first block after a core reset is of kind [0-3] without egr_mfs' $(RELEASE)/bench_design.log
	! verify/bench_rtl/bench_rtl.sh --bench extra --rtl $(RELEASE)/rtl \
	    --out $(RELEASE)/bench_extra > $(RELEASE)/bench_extra.log 2>&1
	grep -q 'BENCH FAIL: .* swap [0-9]* (release .*): swap took effect, IRQ_STATUS reads 0x0$$' $(RELEASE)/bench_extra.log
	grep -q 'BENCH FAIL: .* change [0-9]* to O1: the switch completed, IRQ_STATUS reads 0x0 1 us later' $(RELEASE)/bench_extra.log
	! verify/start_state/start_state.sh --rtl $(RELEASE)/rtl --count 40 \
	    --out $(RELEASE)/start_state > $(RELEASE)/start_state.log 2>&1
	grep -q 'START-STATE FAIL: .* first block after the egress and core resets is of kind' $(RELEASE)/start_state.log
	grep -q 'START-STATE FAIL: .* credit returned for client' $(RELEASE)/start_state.log
	! verify/drop_count_skew/drop_count_skew.sh --rtl $(RELEASE)/rtl --seeds '1 2' \
	    --out $(RELEASE)/drop_count_skew > $(RELEASE)/drop_count_skew.log 2>&1
	grep -q 'DROP-SKEW FAIL: .* DROP_COUNT reads [0-9]*, a count not held' $(RELEASE)/drop_count_skew.log
	@echo "sim-release-faults: every test failed on release 1.0 for its fault"

# Every check of the three simulations and the extra bench must fail on a
# defect, or on run arguments that it must refuse, and for its own reason.
# Each defect case is built on its own, which takes some minutes in all.
EXTRA_SWAP := --bench extra --runs test=swap_phase,seed=21
EXTRA_MODE := --bench extra --runs test=mode_change,seed=22

sim-faults-negative:
	@mkdir -p $(FAULTS_NEGATIVE)
	! verify/bench_rtl/bench_rtl.sh $(EXTRA_SWAP) --out $(FAULTS_NEGATIVE)/extra_error \
	    --case tests/cases/ahb_regs_cal_swap_error.sed --on rtl/ahb_regs.v > $(FAULTS_NEGATIVE)/extra_error.log 2>&1
	grep -q 'BENCH FAIL: .* register port: 0x000c answered ERROR' $(FAULTS_NEGATIVE)/extra_error.log
	! verify/bench_rtl/bench_rtl.sh $(EXTRA_SWAP) --out $(FAULTS_NEGATIVE)/extra_no_ack \
	    --case tests/cases/core_ctrl_no_ack.sed --on rtl/core_ctrl.v > $(FAULTS_NEGATIVE)/extra_no_ack.log 2>&1
	grep -q 'BENCH FAIL: .* register port: 0x0028 not answered in 4000 hclk cycles' $(FAULTS_NEGATIVE)/extra_no_ack.log
	! verify/bench_rtl/bench_rtl.sh $(EXTRA_SWAP) --out $(FAULTS_NEGATIVE)/extra_status \
	    --case tests/cases/ahb_regs_status_reset.sed --on rtl/ahb_regs.v > $(FAULTS_NEGATIVE)/extra_status.log 2>&1
	grep -q 'BENCH FAIL: .* bring-up: register 0x0010 still 0x[0-9a-f]* after 20000 ns' $(FAULTS_NEGATIVE)/extra_status.log
	! verify/bench_rtl/bench_rtl.sh $(EXTRA_MODE) --out $(FAULTS_NEGATIVE)/extra_stuff \
	    --case tests/cases/egr_asm_stuff_data.sed --on rtl/egr_asm.v > $(FAULTS_NEGATIVE)/extra_stuff.log 2>&1
	grep -q 'BENCH FAIL: .* block 0 of kind 1, egr_mfs 1, data 0*1 while CONTROL.ENABLE is 0' $(FAULTS_NEGATIVE)/extra_stuff.log
	! verify/bench_rtl/bench_rtl.sh $(EXTRA_MODE) --out $(FAULTS_NEGATIVE)/extra_position \
	    --case tests/cases/cal_sched_position_reset.sed --on rtl/cal_sched.v > $(FAULTS_NEGATIVE)/extra_position.log 2>&1
	grep -q 'BENCH FAIL: .* first block after a core reset is of kind 1 without egr_mfs' $(FAULTS_NEGATIVE)/extra_position.log
	! verify/bench_rtl/bench_rtl.sh $(EXTRA_SWAP) --out $(FAULTS_NEGATIVE)/extra_length \
	    --case tests/cases/cal_sched_length_plus_one.sed --on rtl/cal_sched.v > $(FAULTS_NEGATIVE)/extra_length.log 2>&1
	grep -q 'BENCH FAIL: .* egr_mfs 0 on block 7696, the multiframe lengths give position 0 at block 7696' $(FAULTS_NEGATIVE)/extra_length.log
	! verify/bench_rtl/bench_rtl.sh $(EXTRA_SWAP) --out $(FAULTS_NEGATIVE)/extra_no_take \
	    --case tests/cases/egr_link_no_take.sed --on rtl/egr_link.v > $(FAULTS_NEGATIVE)/extra_no_take.log 2>&1
	grep -q 'BENCH FAIL: .* framer took 0 of [0-9]* blocks in 40 us' $(FAULTS_NEGATIVE)/extra_no_take.log
	! verify/bench_rtl/bench_rtl.sh $(EXTRA_SWAP) --out $(FAULTS_NEGATIVE)/extra_blocks \
	    --case tests/cases/core_ctrl_blocks_double.sed --on rtl/core_ctrl.v > $(FAULTS_NEGATIVE)/extra_blocks.log 2>&1
	grep -q 'BENCH FAIL: .* egress path holds 136 then 136 blocks behind a stopped framer' $(FAULTS_NEGATIVE)/extra_blocks.log
	! verify/bench_rtl/bench_rtl.sh $(EXTRA_SWAP) --out $(FAULTS_NEGATIVE)/extra_swap_never \
	    --case tests/cases/cal_sched_swap_never.sed --on rtl/cal_sched.v > $(FAULTS_NEGATIVE)/extra_swap_never.log 2>&1
	grep -q 'BENCH FAIL: .* swap 0: still pending after two multiframe boundaries' $(FAULTS_NEGATIVE)/extra_swap_never.log
	! verify/bench_rtl/bench_rtl.sh $(EXTRA_SWAP) --out $(FAULTS_NEGATIVE)/extra_active \
	    --case tests/cases/core_ctrl_active_zero.sed --on rtl/core_ctrl.v > $(FAULTS_NEGATIVE)/extra_active.log 2>&1
	grep -q 'BENCH FAIL: .* swap 0: CAL_SWAP shows calendar 0 active, 1 expected' $(FAULTS_NEGATIVE)/extra_active.log
	! verify/bench_rtl/bench_rtl.sh $(EXTRA_SWAP) --out $(FAULTS_NEGATIVE)/extra_irq \
	    --case tests/cases/ahb_regs_irq_low.sed --on rtl/ahb_regs.v > $(FAULTS_NEGATIVE)/extra_irq.log 2>&1
	grep -q 'BENCH FAIL: .* swap 0: ahb_irq 0 with IRQ_STATUS 0x1 and IRQ_ENABLE 0x1' $(FAULTS_NEGATIVE)/extra_irq.log
	! verify/bench_rtl/bench_rtl.sh $(EXTRA_MODE) --out $(FAULTS_NEGATIVE)/extra_credit \
	    --case tests/cases/ing_link_credit_at_init.sed --on rtl/ing_link.v > $(FAULTS_NEGATIVE)/extra_credit.log 2>&1
	grep -q 'BENCH FAIL: .* credit for client 0 returned, though no beat was sent' $(FAULTS_NEGATIVE)/extra_credit.log
	! verify/bench_rtl/bench_rtl.sh --bench extra --out $(FAULTS_NEGATIVE)/extra_arguments \
	    --runs 'test=swap_phase,seed=21,scan_start_ns=2 test=swap_phase,seed=21,scan_start_ns=70 test=mode_change,seed=22,limit_us=3 test=none' \
	    > $(FAULTS_NEGATIVE)/extra_arguments.log 2>&1
	grep -q 'BENCH FAIL: .* the first swap of the scan already missed its boundary' $(FAULTS_NEGATIVE)/extra_arguments.log
	grep -q 'BENCH FAIL: .* no swap missed its boundary with releases down to 30.0 ns after the request' $(FAULTS_NEGATIVE)/extra_arguments.log
	grep -q 'BENCH FAIL: .* watchdog: run did not finish within 3 us' $(FAULTS_NEGATIVE)/extra_arguments.log
	grep -q 'BENCH FAIL: .* unknown run none' $(FAULTS_NEGATIVE)/extra_arguments.log
	! verify/start_state/start_state.sh --count 2 --out $(FAULTS_NEGATIVE)/start_no_init \
	    --case tests/cases/ing_link_no_credit_init.sed --on rtl/ing_link.v > $(FAULTS_NEGATIVE)/start_no_init.log 2>&1
	grep -q 'START-STATE FAIL: .* 0 ing_credit_init pulses' $(FAULTS_NEGATIVE)/start_no_init.log
	! verify/start_state/start_state.sh --count 2 --out $(FAULTS_NEGATIVE)/start_early_ready \
	    --case tests/cases/ing_link_early_ready.sed --on rtl/ing_link.v > $(FAULTS_NEGATIVE)/start_early_ready.log 2>&1
	grep -q 'START-STATE FAIL: .* ing_ready high before or with ing_credit_init' $(FAULTS_NEGATIVE)/start_early_ready.log
	! verify/start_state/start_state.sh --count 2 --out $(FAULTS_NEGATIVE)/start_no_take \
	    --case tests/cases/egr_link_no_take.sed --on rtl/egr_link.v > $(FAULTS_NEGATIVE)/start_no_take.log 2>&1
	grep -q 'START-STATE FAIL: .* no block on the egress link in the window' $(FAULTS_NEGATIVE)/start_no_take.log
	! verify/start_state/start_state.sh --count 2 --out $(FAULTS_NEGATIVE)/start_late_write \
	    --case tests/cases/egr_asm_late_write.sed --on rtl/egr_asm.v > $(FAULTS_NEGATIVE)/start_late_write.log 2>&1
	grep -q '^assertions failed after reset: [1-9]' $(FAULTS_NEGATIVE)/start_late_write.log
	! verify/start_state/start_state.sh --count 2 --args +window_ns=30000 \
	    --out $(FAULTS_NEGATIVE)/start_watchdog > $(FAULTS_NEGATIVE)/start_watchdog.log 2>&1
	grep -q 'START-STATE FAIL: .* watchdog: sequence did not finish' $(FAULTS_NEGATIVE)/start_watchdog.log
	! verify/drop_count_skew/drop_count_skew.sh --seeds 1 --resets 4 --out $(FAULTS_NEGATIVE)/drop_error \
	    --case tests/cases/ahb_regs_drop_count_error.sed --on rtl/ahb_regs.v > $(FAULTS_NEGATIVE)/drop_error.log 2>&1
	grep -q 'DROP-SKEW FAIL: .* DROP_COUNT read answered ERROR' $(FAULTS_NEGATIVE)/drop_error.log
	! verify/drop_count_skew/drop_count_skew.sh --seeds 1 --resets 4 --out $(FAULTS_NEGATIVE)/drop_upper \
	    --case tests/cases/ahb_regs_drop_count_upper.sed --on rtl/ahb_regs.v > $(FAULTS_NEGATIVE)/drop_upper.log 2>&1
	grep -q 'DROP-SKEW FAIL: .* upper half not zero' $(FAULTS_NEGATIVE)/drop_upper.log
	! verify/drop_count_skew/drop_count_skew.sh --seeds 1 --resets 4 --out $(FAULTS_NEGATIVE)/drop_no_init \
	    --case tests/cases/ing_link_no_credit_init.sed --on rtl/ing_link.v > $(FAULTS_NEGATIVE)/drop_no_init.log 2>&1
	grep -q 'DROP-SKEW FAIL: .* no ing_credit_init within 2000 ns of the pkt_rst_n release' $(FAULTS_NEGATIVE)/drop_no_init.log
	! verify/drop_count_skew/drop_count_skew.sh --seeds 1 --resets 4 --out $(FAULTS_NEGATIVE)/drop_uncounted \
	    --case tests/cases/ing_link_no_drop.sed --on rtl/ing_link.v > $(FAULTS_NEGATIVE)/drop_uncounted.log 2>&1
	grep -q 'DROP-SKEW FAIL: .* the drop counter never counted' $(FAULTS_NEGATIVE)/drop_uncounted.log
	! verify/drop_count_skew/drop_count_skew.sh --seeds 1 --resets 2 --out $(FAULTS_NEGATIVE)/drop_watchdog \
	    --case tests/cases/ing_link_never_ready.sed --on rtl/ing_link.v > $(FAULTS_NEGATIVE)/drop_watchdog.log 2>&1
	grep -q 'DROP-SKEW FAIL: .* watchdog: sequence did not finish' $(FAULTS_NEGATIVE)/drop_watchdog.log
	@echo "sim-faults-negative: every check failed on its defect or arguments for the expected reason"
