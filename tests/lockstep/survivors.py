# =============================================================================
# survivors.py
# Mutant survivors run in lockstep with their revision
# =============================================================================

# Each revision's design description and the folder its patches apply in.
# The 1.3 and 1.4 copies are written by the metal-src and gates-src targets.
REVISIONS = {
    "1.0": {"design": "design.json", "root": "."},
    "1.3": {"design": "build/mim_top-eco3/design.json", "root": "build/mim_top-eco3/src"},
    "1.4": {"design": "build/mim_top-eco4/design.json", "root": "build/mim_top-eco4/src"},
}

# Start states of the design copies. The random start draws the two copies
# apart, so those runs compare the outputs only after both resets have been
# released. The mutated net is counted only after that release in every
# run, because a start of all ones sets states that no reset leaves.
STARTS = ("x", "ones", "random")
RANDOM_SEEDS = (1, 2, 3)



def run(plusargs, period=None, start="x", bench=True, legal=True):
    """One extra run. bench=False where the bench is known to fail on the
    unchanged design, legal=False where the stimulus leaves the interface
    datasheet: such a run is reported but never counts for the verdict."""
    return {"plusargs": plusargs, "period": period, "start": start, "bench": bench, "legal": legal}


# A mutant's entry:
#   expect   equal, differs or unreached, the verdict the list holds for
#            it; unreached means that no legal run makes the mutated net
#            differ, so the mutant stays open without a run that closes it
#   probe    the mutated net, by its path below the design top
#   effects  nets behind it, counted for the record only
#   deposit  (path, value) written into both copies at +lockstep_deposit=CYCLE
#   force    {plusarg: (path, expression)}, forced on both copies under the
#            plusarg from the release of both resets, or from the cycle
#            that the plusarg gives (+plusarg=CYCLE);
#            a name in braces is a path below the copy's own top
#   pulse    (condition, cycles): under +lockstep_pulse=CYCLE, core_rst_n of
#            both copies is held low for that many cycles from the first
#            core edge after CYCLE at which the condition holds
#   sequence steps run on both copies under +lockstep_sequence=CYCLE:
#            ("wait", condition), ("cycles", count), ("force", path, value)
#            and ("release", path)
#   runs     extra runs
SURVIVORS = [
    {
        "revision": "1.4", "number": 12, "expect": "differs",
        "probe": "u_regs.interval_count",
        "effects": ["u_interval.interval_count"],
        "cause": "a read of INTERVAL_COUNT past 2^25 intervals loses bit 25",
        # The bench counts interval pulses itself, so it fails once the
        # count is moved. Only the comparison is judged in these runs.
        "deposit": ("u_interval.interval_count", "32'h01FF_FFF0"),
        "runs": [
            run("+test=snapshot +lockstep_deposit=4000", bench=False),
            run("+test=frames +lockstep_deposit=4000", bench=False),
        ],
    },
    {
        "revision": "1.4", "number": 15, "expect": "equal",
        "probe": "metric_valid_pipe",
        "effects": ["metric_valid", "sum_valid_pipe", "g_pol[0].u_burst.stage1_valid"],
        "runs": [
            run("+test=reset_core", period=0.5),
            run("+test=reset_both", period=2.5),
        ],
    },
    {
        "revision": "1.4", "number": 19, "expect": "equal",
        "probe": "metric_frame_pipe",
        "effects": ["sum_frame_pipe", "u_interval.frame_start"],
        "runs": [
            run("+test=frames +seed=2"),
            run("+test=frames +seed=3"),
        ],
    },
    {
        "revision": "1.4", "number": 20, "expect": "equal",
        "probe": "g_acc[4].u_error_acc.valid",
        "effects": ["g_acc[4].u_error_acc.acc"],
        "runs": [
            run("+test=workload +seed=2"),
            run("+test=snapshot +seed=2"),
        ],
    },
    {
        "revision": "1.4", "number": 100, "expect": "differs",
        "probe": "hist_count_en",
        "cause": "a long run that ends while a clear runs with HIST_EN set again is counted",
        "effects": ["hist_valid", "g_copy[0].u_hist_copy.in_valid"],
        # No run clears the histogram while error traffic runs. In the
        # counting part of hist_ctrl the sequence stands in for writes of
        # CTRL.HIST_EN = 0, HIST_CLEAR once HIST_IDLE is 1, and HIST_EN = 1
        # again 12 cycles into the clear, a case that the specification,
        # section 3.8, defines.
        "sequence": [
            ("wait", "{hist_en}"),
            ("cycles", 200),
            ("force", "hist_en", "1'b0"),
            ("wait", "{hist_idle}"),
            ("force", "u_hist_readout.clear_start", "1'b1"),
            ("cycles", 1),
            ("release", "u_hist_readout.clear_start"),
            ("cycles", 12),
            ("release", "hist_en"),
        ],
        "runs": [
            run("+test=hist_ctrl +lockstep_sequence=0", bench=False),
            run("+test=hist_ctrl +seed=2"),
            run("+test=hist_ctrl +seed=3"),
        ],
    },
    {
        "revision": "1.4", "number": 109, "expect": "equal",
        "probe": "sum_valid_pipe",
        "effects": ["beat_valid", "u_interval.acc_update"],
        "runs": [
            run("+test=reset_core", period=0.5),
            run("+test=reset_both", period=2.5),
        ],
    },
    {
        "revision": "1.4", "number": 27, "expect": "differs",
        "probe": "g_pol[0].u_burst.over_threshold",
        "cause": "a long run over the threshold in lanes 8 to 11 of polarization 0 alone sets no burst alarm",
        "effects": ["long_burst_over", "u_interval.long_burst_over", "u_interval.burst_set", "u_interval.alarm_status"],
        # In reset_apb a long run crosses the threshold in those lanes alone
        # at cycle 3016, with the burst alarm off. The alarm is forced on in
        # both copies from cycle 3014, as a write of CTRL.BURST_ALARM_EN
        # would set it, and not earlier, since an earlier run would set the
        # sticky alarm in both.
        "force": {"lockstep_force": ("burst_alarm_en", "1'b1")},
        "runs": [
            run("+test=reset_apb +lockstep_force=3014", bench=False),
            run("+test=alarm,thresh,mask +seed=2"),
            run("+test=alarm,thresh,mask +seed=3"),
            run("+test=workload +seed=2"),
        ],
    },
    {
        "revision": "1.3", "number": 94, "expect": "differs",
        "probe": "u_interval.length_initial",
        "cause": "INTERVAL 0 in frame mode runs as 2^32 frames instead of 1",
        "effects": ["u_interval.length_left", "u_interval.length_flag", "u_interval.restart"],
        # INTERVAL 0 counts as 1. The first force gives the interval unit 0
        # wherever the bench wrote 1, so the bench's own checks still hold.
        # The second gives it 0 in frame mode, which the bench never writes
        # there, so only the comparison is judged.
        "force": {
            "lockstep_force": ("u_interval.interval_len",
                               "({u_regs.interval_len} == 32'd1) ? 32'd0 : {u_regs.interval_len}"),
            "lockstep_force_frames": ("u_interval.interval_len",
                                      "{frame_mode} ? 32'd0 : {u_regs.interval_len}"),
        },
        "runs": [
            run("+test=frames +lockstep_force"),
            run("+test=snapshot +lockstep_force"),
            run("+test=short_runs +lockstep_force"),
            run("+test=workload +lockstep_force"),
            run("+test=frames +lockstep_force_frames", bench=False),
            run("+test=frames +seed=2 +lockstep_force_frames", bench=False),
        ],
    },
    {
        "revision": "1.3", "number": 104, "expect": "equal",
        "probe": "u_interval.running",
        "effects": ["u_interval.restart", "u_interval.first_start"],
        "runs": [
            run("+test=reset_core", period=0.5),
            run("+test=reset_both", period=2.5),
        ],
    },
    {
        "revision": "1.3", "number": 108, "expect": "equal",
        "probe": "u_interval.acc_update",
        "effects": ["acc_gclk", "g_acc[0].u_metric_acc.acc", "u_interval.beat_count"],
        "runs": [
            run("+test=frames +seed=2"),
            run("+test=snapshot +seed=2"),
        ],
    },
    {
        "revision": "1.0", "number": 5, "expect": "equal",
        "probe": "u_line_buffer.g_sram[3].u_lb_sram.u_sram.clk",
        "effects": ["u_line_buffer.g_sram[3].u_lb_sram.u_sram.rd_out", "u_line_buffer.rd_llr"],
        "runs": [
            run("+test=delay +seed=2"),
            run("+test=workload", period=2.5),
        ],
    },
    {
        "revision": "1.0", "number": 15, "expect": "unreached",
        "probe": "u_apb_bridge.armed",
        "effects": ["u_apb_bridge.reg_valid", "u_apb_bridge.xfer_ack"],
        # A core reset of three cycles while a request is high, far below
        # the datasheet's minimum, is the only stimulus found that reaches
        # the mutated state
        "pulse": ("{xfer_req}", 3),
        "runs": [
            run("+test=reset_core", period=0.5),
            run("+test=reset_both", period=0.5, bench=False),
            run("+test=reset_core", period=2.5, bench=False),
            run("+test=reset_apb", period=2.5),
            run("+test=reset_both", period=2.5),
            run("+test=workload +lockstep_pulse=3000", bench=False, legal=False),
            run("+test=hist_ctrl +lockstep_pulse=3000", bench=False, legal=False),
        ],
    },
    {
        "revision": "1.0", "number": 17, "expect": "equal",
        "probe": "g_copy[1].u_hist_copy.u_data_cg.u_icg.SE",
        "effects": ["g_copy[1].u_hist_copy.data_clk", "g_copy[1].u_hist_copy.fetch_data", "g_copy[1].u_hist_copy.ro_data"],
        "runs": [
            run("+test=hist_repeat +seed=2"),
            run("+test=hist_ctrl +seed=2"),
        ],
    },
    {
        "revision": "1.0", "number": 105, "expect": "differs",
        "probe": "u_apb_bridge.xfer_ack",
        "effects": ["xfer_ack", "u_apb_slave.pready"],
        "cause": "at a core_clk of 2.5 ns the late acknowledge adds APB wait states",
        "runs": [
            run("+test=reset_core", period=0.5),
            run("+test=hist_ctrl", period=2.5),
            run("+test=reset_core", period=2.5, bench=False),
            run("+test=reset_apb", period=2.5),
        ],
    },
]

# A mutant that the bench catches, which the lockstep must show at the ports
DEMONSTRATION = [
    {
        "revision": "1.4", "number": 23, "expect": "differs",
        "probe": "hist_count_en",
        "effects": ["hist_valid", "g_copy[0].u_hist_copy.in_valid"],
    },
]

# The renamed copy of each revision without a mutant, which must be equal in
# every run
UNCHANGED = [
    {"revision": revision, "number": "none", "expect": "equal", "probe": None}
    for revision in ("1.0", "1.3", "1.4")
]
