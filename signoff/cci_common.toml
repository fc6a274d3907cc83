# ============================================================================
# cci_common.toml : sign-off settings shared by both outlines
# ============================================================================
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[mode]]
name = "func"
sdc = ["constraints/cci_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cci_shift.sdc"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "soft_*"
modes = ["shift"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "mac_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 3.1]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2", "u_core_ready_reset.stage1"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-flop reset synchronizer; a second synchronizer, asserted at clk_core edges, clears core_ready of the register handshake"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reg_core_reset.stage1", "u_reg_reset.stage1", "u_reg_reset.stage2"]
modes  = ["func"]
reason = "the register reset is released through one synchronizer in each clock domain; the one in clk_core also asserts at clk_core edges, because it clears the core side of the register handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.xfer_req", "u_regs.core_ack"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_we", "u_regs.hold_addr", "u_regs.hold_wdata"]
reason = "held in clk_reg from the start of a transfer until the acknowledge returns, and sampled by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_hold"]
to     = ["u_regs.reg_rdata"]
reason = "loaded in clk_core with the core's acknowledge, and again within three edges only where a core reset falls on that load, then held until the request falls; loaded into reg_rdata only after the synchronized acknowledge, at least two clk_reg cycles after it rises"

# ----------------------------------------------------------------------------
# Bench runs beyond the design description
# ----------------------------------------------------------------------------
# The design description takes twelve bench runs. The FFE step-shift runs and
# the run that shows the aggressor delay line's clearing at a burst start, of
# the same bench, count here for coverage and mutants, and make bench-extra
# runs them in CI.
[[extra_bench]]
top       = "cci_tb"
files     = ["tb/cci_tb_pkg.sv", "tb/cci_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=ffe_shift_1", "+test=ffe_shift_2", "+test=ffe_shift_3", "+test=aggr_start"]
