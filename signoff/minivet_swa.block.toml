# ----------------------------------------------------------------------------
# minivet_swa.block.toml : modes, macros and exceptions of the block
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/minivet_swa.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/minivet_swa.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit ships only an empty stub of the 64 x 256 macro.
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Scan ports in the functional mode
# ----------------------------------------------------------------------------

# The chain ends are timed in func as well, at the token link's budget, so that
# no scan port is left unconstrained there.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

# ----------------------------------------------------------------------------
# Registers that synthesis replaced
# ----------------------------------------------------------------------------

# Region starts and sizes are multiples of 16 keys, so bits 3:0 of the last key
# of a probability-value run always load 15, and synthesis keeps them as a
# constant (the registers have no reset).
[[retimed]]
registers = ["u_seq.pv_run_last_q"]
reason    = "bits 3:0 always load 15 and synthesis replaces them by a constant"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# The result status takes the values 0 and 1 only, and the bus answers OKAY or
# SLVERR only, so these bits are held low by design.
[[allow]]
what   = "constant_output"
names  = ["m_axis_res_tuser[1]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the result status is 0 or 1, and the register bus answers OKAY or SLVERR only (interface, sections 3 and 4)"

# Every register access covers a whole word, and the write strobes select bytes.
[[allow]]
what   = "unread_input"
names  = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "address bits 1:0 select a byte within a word, and every access covers the whole word (interface, section 4)"
