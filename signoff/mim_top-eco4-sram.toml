# -----------------------------------------------------------------------------
# mim_top-eco4-sram.toml
# Mutant draw of revision 1.4 in its own modules
# -----------------------------------------------------------------------------

# The revision 1.4 configuration with every other module kept free of
# mutants, so that the draw falls in the clock gate wrapper and in the top,
# which the tool cannot keep. The SRAM wrappers are boxed as macros, so no
# mutant falls inside mim_hist_sram, where the 1.4 gates are instantiated,
# and none is kept. Run with --only lock,mutants.
include = ["signoff/mim_top-eco4.toml"]

[[mutants.keep]]
module = "mim_sync"
reason = "this run scores the revision 1.4 logic, so the draw falls in the clock gate wrapper and the top"

[[mutants.keep]]
module = "mim_llr_capture"
reason = "this run scores the revision 1.4 logic, so the draw falls in the clock gate wrapper and the top"

[[mutants.keep]]
module = "mim_line_buffer"
reason = "this run scores the revision 1.4 logic, so the draw falls in the clock gate wrapper and the top"

[[mutants.keep]]
module = "mim_cb_capture"
reason = "this run scores the revision 1.4 logic, so the draw falls in the clock gate wrapper and the top"

[[mutants.keep]]
module = "mim_bit_metric"
reason = "this run scores the revision 1.4 logic, so the draw falls in the clock gate wrapper and the top"

[[mutants.keep]]
module = "mim_level_sum"
reason = "this run scores the revision 1.4 logic, so the draw falls in the clock gate wrapper and the top"

[[mutants.keep]]
module = "mim_accumulator"
reason = "this run scores the revision 1.4 logic, so the draw falls in the clock gate wrapper and the top"

[[mutants.keep]]
module = "mim_burst"
reason = "this run scores the revision 1.4 logic, so the draw falls in the clock gate wrapper and the top"

[[mutants.keep]]
module = "mim_hist_copy"
reason = "this run scores the revision 1.4 logic, so the draw falls in the clock gate wrapper and the top"

[[mutants.keep]]
module = "mim_hist_readout"
reason = "this run scores the revision 1.4 logic, so the draw falls in the clock gate wrapper and the top"

[[mutants.keep]]
module = "mim_apb_slave"
reason = "this run scores the revision 1.4 logic, so the draw falls in the clock gate wrapper and the top"

[[mutants.keep]]
module = "mim_apb_bridge"
reason = "this run scores the revision 1.4 logic, so the draw falls in the clock gate wrapper and the top"

[[mutants.keep]]
module = "mim_regs"
reason = "this run scores the revision 1.4 logic, so the draw falls in the clock gate wrapper and the top"

[[mutants.keep]]
module = "mim_interval"
reason = "this run scores the revision 1.4 logic, so the draw falls in the clock gate wrapper and the top"
