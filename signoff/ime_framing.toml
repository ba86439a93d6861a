include = "signoff/ime.limits.toml"
name = "ime-framing"
design = "eco/framing/design.json"

# Revision folder, and the stepping's final database that the change starts from
[vars]
out = "build/ime/framing"
start = "build/ime/step/round1.odb"

[files]
synth = "$out/1_synth.v"
odb = "$out/final.odb"
gds = "$out/final.gds"

# Modes at 1.166 GHz
# IME_CLK_PERIOD sets clk to 857.6 ps in the base's own constraints. The setup
# uncertainty stays at the locked 26.8 ps, which is 3% of the base period and
# 1.1 ps more than 3% of 857.6 ps.
[[mode]]
name = "func"
sdc = ["flow/ime.sdc"]
vars = { IME_MODE = "func", IME_CLK_PERIOD = "857.6" }

[[mode]]
name = "shift"
sdc = ["flow/ime.sdc"]
vars = { IME_MODE = "shift", IME_CLK_PERIOD = "857.6" }

[[goal]]
figure = "period_ns"
max = 0.8576

# Frozen design
# The change adds the framing registers and their fan-in cones to the
# stepping's database. Every start cell and SRAM stays where it is, and the
# new flops join existing leaves of the clock tree as added sinks. The names
# are those that synthesis of the patched RTL gives the new registers. A start
# cell that the change removes, or resizes so that it must move, is named here
# with its reason, and never an SRAM.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # pix_tlast port register, on the input clock gate beside pix_tuser's
  "u_fill.beat_last_q_reg",
  # core FRAMING flag, on an ungated clk leaf so that its reset always sees an edge
  "framing_reg",
  # FRAMING in the core's status hold register, on clk
  "u_regs.status_hold[18]_reg",
  # FRAMING in the fabric's status register, on hclk
  "u_regs.status_q[18]_reg",
  # the read data register's old next-state cells, which nothing reads once
  # bit 3 takes its new cone (eco/framing/edit.tcl removes them)
  "_101011_",
  "_101012_",
]
reason = "the framing revision adds four flops as new sinks of the frozen clock tree: the pix_tlast port register behind the input clock gate, the core FRAMING flag on ungated clk, and one more bit of the core's status hold register (clk) and of the fabric's status register (hclk); and it removes the two cells of the read data register's bit 3 cone that drive nothing once that bit takes its new cone"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.v"]

# Crossings
# The status hold entry covers the new FRAMING bit.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and is sampled for assertion and release by a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.refresh_reg", "u_regs.sack_reg", "u_regs.sreq_reg", "u_regs.u_xack_sync.d_reg", "u_regs.u_xreq_sync.d_reg"]
reason = "four-phase handshakes of the parameter and STATUS crossings between clk and hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.lambda_cross[*]_reg", "u_regs.wbase_cross[*]_reg", "u_regs.status_hold[*]_reg"]
reason = "values held stable by their handshake while the other side captures them"

# Scan inserted after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports and ties scan_out low; the flow swaps in scan flops and stitches the chains after placement"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave completes every transfer in one cycle with an OKAY response, as AHB-Lite allows"

[[allow]]
what = "constant_output"
names = ["res_data[9]", "res_data[10]", "res_data[21]", "res_data[22]"]
reason = "the search is integer, so the two fractional bits of each motion vector component in quarter samples are always 0"

# Unread inputs
# The revision reads pix_tlast for the framing check.
[[allow]]
what = "unread_input"
names = ["ahb_hsize[2]", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register is wider than 16 bits, transfers wider than a word are not supported, and htrans bit 1 alone tells NONSEQ and SEQ from IDLE and BUSY"

[[allow]]
what = "unread_input"
names = ["pred_data[26]", "pred_data[28]", "pred_data[29]", "pred_data[30]", "pred_data[31]"]
reason = "the interface gives the last-block-of-CTU flag and predictor bits 31 to 28 no function in this engine, since the block position and first-of-row flag carry the schedule"

# Power from the sustained workload
# The design description gives clk at 857.6 ps, which sign-off appends to
# every run. The supply is fed at the M9 straps.
[power]
workload = "test=workload"
mode = "func"

# Port budgets in shift mode
# The locked budgets bind the functional mode. Shift mode keeps the same shares
# of its 10 ns tester clocks, and the scan ports take half the period.
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "pred_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]
