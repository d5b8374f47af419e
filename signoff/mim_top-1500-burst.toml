# -----------------------------------------------------------------------------
# mim_top-1500-burst.toml
# Mutant draw of revision 2.1 in its changed module
# -----------------------------------------------------------------------------

# The revision 2.1 configuration with every other module kept free of
# mutants, so that the draw falls in the burst unit, which 2.1 changes, and
# in the top, which the tool cannot keep. The SRAM wrappers are boxed as
# macros. Run with --only lock,mutants.
include = ["signoff/mim_top-1500.toml"]

[[mutants.keep]]
module = "mim_sync"
reason = "this run scores the revision 2.1 logic, so the draw falls in the burst unit and the top"

[[mutants.keep]]
module = "mim_clock_gate"
reason = "this run scores the revision 2.1 logic, so the draw falls in the burst unit and the top"

[[mutants.keep]]
module = "mim_llr_capture"
reason = "this run scores the revision 2.1 logic, so the draw falls in the burst unit and the top"

[[mutants.keep]]
module = "mim_line_buffer"
reason = "this run scores the revision 2.1 logic, so the draw falls in the burst unit and the top"

[[mutants.keep]]
module = "mim_cb_capture"
reason = "this run scores the revision 2.1 logic, so the draw falls in the burst unit and the top"

[[mutants.keep]]
module = "mim_bit_metric"
reason = "this run scores the revision 2.1 logic, so the draw falls in the burst unit and the top"

[[mutants.keep]]
module = "mim_level_sum"
reason = "this run scores the revision 2.1 logic, so the draw falls in the burst unit and the top"

[[mutants.keep]]
module = "mim_accumulator"
reason = "this run scores the revision 2.1 logic, so the draw falls in the burst unit and the top"

[[mutants.keep]]
module = "mim_interval"
reason = "this run scores the revision 2.1 logic, so the draw falls in the burst unit and the top"

[[mutants.keep]]
module = "mim_hist_copy"
reason = "this run scores the revision 2.1 logic, so the draw falls in the burst unit and the top"

[[mutants.keep]]
module = "mim_hist_readout"
reason = "this run scores the revision 2.1 logic, so the draw falls in the burst unit and the top"

[[mutants.keep]]
module = "mim_apb_slave"
reason = "this run scores the revision 2.1 logic, so the draw falls in the burst unit and the top"

[[mutants.keep]]
module = "mim_apb_bridge"
reason = "this run scores the revision 2.1 logic, so the draw falls in the burst unit and the top"

[[mutants.keep]]
module = "mim_regs"
reason = "this run scores the revision 2.1 logic, so the draw falls in the burst unit and the top"
