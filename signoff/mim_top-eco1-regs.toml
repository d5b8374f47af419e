# -----------------------------------------------------------------------------
# mim_top-eco1-regs.toml
# Mutant draw of revision 1.1 in the registers and the top
# -----------------------------------------------------------------------------

# The ECO's configuration with every other module kept free of mutants, so
# that the draw falls in mim_regs, which holds the revision 1.1 logic, and
# in the top, which the tool cannot keep. The SRAM wrappers are boxed as
# macros and have no instance to keep. Run with --only lock,mutants.
include = ["signoff/mim_top-eco1.toml"]

[[mutants.keep]]
module = "mim_sync"
reason = "this run scores the revision 1.1 register logic, so the draw falls in mim_regs and the top"

[[mutants.keep]]
module = "mim_clock_gate"
reason = "this run scores the revision 1.1 register logic, so the draw falls in mim_regs and the top"

[[mutants.keep]]
module = "mim_llr_capture"
reason = "this run scores the revision 1.1 register logic, so the draw falls in mim_regs and the top"

[[mutants.keep]]
module = "mim_line_buffer"
reason = "this run scores the revision 1.1 register logic, so the draw falls in mim_regs and the top"

[[mutants.keep]]
module = "mim_cb_capture"
reason = "this run scores the revision 1.1 register logic, so the draw falls in mim_regs and the top"

[[mutants.keep]]
module = "mim_bit_metric"
reason = "this run scores the revision 1.1 register logic, so the draw falls in mim_regs and the top"

[[mutants.keep]]
module = "mim_level_sum"
reason = "this run scores the revision 1.1 register logic, so the draw falls in mim_regs and the top"

[[mutants.keep]]
module = "mim_accumulator"
reason = "this run scores the revision 1.1 register logic, so the draw falls in mim_regs and the top"

[[mutants.keep]]
module = "mim_interval"
reason = "this run scores the revision 1.1 register logic, so the draw falls in mim_regs and the top"

[[mutants.keep]]
module = "mim_burst"
reason = "this run scores the revision 1.1 register logic, so the draw falls in mim_regs and the top"

[[mutants.keep]]
module = "mim_hist_copy"
reason = "this run scores the revision 1.1 register logic, so the draw falls in mim_regs and the top"

[[mutants.keep]]
module = "mim_hist_readout"
reason = "this run scores the revision 1.1 register logic, so the draw falls in mim_regs and the top"

[[mutants.keep]]
module = "mim_apb_slave"
reason = "this run scores the revision 1.1 register logic, so the draw falls in mim_regs and the top"

[[mutants.keep]]
module = "mim_apb_bridge"
reason = "this run scores the revision 1.1 register logic, so the draw falls in mim_regs and the top"
