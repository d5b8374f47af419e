# -----------------------------------------------------------------------------
# mim_top-eco3-regs.toml
# Mutant draw of revision 1.3 in its own modules
# -----------------------------------------------------------------------------

# The revision 1.3 configuration with every other module kept free of
# mutants, so that the draw falls in mim_regs and mim_interval, which hold
# the alarm mask and mon_alarm, and in the top, which the tool cannot keep.
# The SRAM wrappers are boxed as macros and have no instance to keep. Run
# with --only lock,mutants.
include = ["signoff/mim_top-eco3.toml"]

[[mutants.keep]]
module = "mim_sync"
reason = "this run scores the revision 1.3 logic, so the draw falls in mim_regs, mim_interval and the top"

[[mutants.keep]]
module = "mim_clock_gate"
reason = "this run scores the revision 1.3 logic, so the draw falls in mim_regs, mim_interval and the top"

[[mutants.keep]]
module = "mim_llr_capture"
reason = "this run scores the revision 1.3 logic, so the draw falls in mim_regs, mim_interval and the top"

[[mutants.keep]]
module = "mim_line_buffer"
reason = "this run scores the revision 1.3 logic, so the draw falls in mim_regs, mim_interval and the top"

[[mutants.keep]]
module = "mim_cb_capture"
reason = "this run scores the revision 1.3 logic, so the draw falls in mim_regs, mim_interval and the top"

[[mutants.keep]]
module = "mim_bit_metric"
reason = "this run scores the revision 1.3 logic, so the draw falls in mim_regs, mim_interval and the top"

[[mutants.keep]]
module = "mim_level_sum"
reason = "this run scores the revision 1.3 logic, so the draw falls in mim_regs, mim_interval and the top"

[[mutants.keep]]
module = "mim_accumulator"
reason = "this run scores the revision 1.3 logic, so the draw falls in mim_regs, mim_interval and the top"

[[mutants.keep]]
module = "mim_burst"
reason = "this run scores the revision 1.3 logic, so the draw falls in mim_regs, mim_interval and the top"

[[mutants.keep]]
module = "mim_hist_copy"
reason = "this run scores the revision 1.3 logic, so the draw falls in mim_regs, mim_interval and the top"

[[mutants.keep]]
module = "mim_hist_readout"
reason = "this run scores the revision 1.3 logic, so the draw falls in mim_regs, mim_interval and the top"

[[mutants.keep]]
module = "mim_apb_slave"
reason = "this run scores the revision 1.3 logic, so the draw falls in mim_regs, mim_interval and the top"

[[mutants.keep]]
module = "mim_apb_bridge"
reason = "this run scores the revision 1.3 logic, so the draw falls in mim_regs, mim_interval and the top"
