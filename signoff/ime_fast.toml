include = "signoff/ime.limits.toml"
name = "ime-fast"
design = "eco/framing/design.json"

# Speed grade folder, the framing revision's folder (its design description
# and netlist), and the framing revision's final database that the speed
# grade starts from
[vars]
out = "build/ime/fast"
framing = "build/ime/framing"
start = "build/ime/framing/final.odb"

[files]
synth = "$framing/1_synth.v"
odb = "$out/final.odb"
gds = "$out/final.gds"

# Modes at 1.200 GHz
# IME_CLK_PERIOD sets clk to 833.3 ps in the base's own constraints. The setup
# uncertainty stays at the locked 26.8 ps, 3.2% of 833.3 ps.
[[mode]]
name = "func"
sdc = ["flow/ime.sdc"]
vars = { IME_MODE = "func", IME_CLK_PERIOD = "833.3" }

[[mode]]
name = "shift"
sdc = ["flow/ime.sdc"]
vars = { IME_MODE = "shift", IME_CLK_PERIOD = "833.3" }

[[goal]]
figure = "period_ns"
max = 0.8333

# Frozen design
# The speed grade only swaps, resizes, buffers or moves cells of the framing
# revision's final database, and adds the delay cells of its clock changes
# (eco/fast/clock_list.txt), each ahead of a leaf driver's input. They are
# the only new clock cells, named fastclk_N; no sink changes leaf, and no
# SRAM is excepted. Each leaf driver keeps its cell, place and sinks, and is
# excepted because its input now comes from its delay cell.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
except = [
  # the delay cells of eco/fast/clock_list.txt, in its order
  "fastclk_1",
  "fastclk_2",
  "fastclk_3",
  "fastclk_4",
  "fastclk_5",
  "fastclk_6",
  "fastclk_7",
  "fastclk_8",
  "fastclk_9",
  "fastclk_10",
  "fastclk_11",
  "fastclk_12",
  "fastclk_13",
  "fastclk_14",
  "fastclk_15",
  "fastclk_16",
  "fastclk_17",
  "fastclk_18",
  "fastclk_19",
  "fastclk_20",
  "fastclk_21",
  "fastclk_22",
  # the leaf drivers that they feed: same cell, place and sinks, input now
  # from the delay cell
  "u_result_buf.u_load_gate.u_icg_leaf1",
  "u_result_buf.u_shift_gate.u_icg_leaf16",
  "u_pe_array.u_pair_gate.u_icg_leaf2",
  "u_rotator.g_row\\[0\\].u_row_gate.u_icg_leaf19",
  "u_pe_array.u_pair_gate.u_icg_leaf3",
  "clkbuf_strip_156",
  "clkbuf_strip_111",
  "u_pe_array.u_pair_gate.u_icg_leaf4",
  "u_pe_array.u_pair_gate.u_icg_leaf6",
  "clkbuf_strip_149",
  "clkbuf_strip_112",
  "clkbuf_strip_141",
  "clkbuf_strip_125",
  "clkbuf_strip_116",
  "clkbuf_strip_117",
  "clkbuf_strip_145",
  "clkbuf_strip_153",
  "clkbuf_strip_124",
  "clkbuf_strip_157",
  "clkbuf_strip_140",
  "clkbuf_strip_152",
  "clkbuf_strip_115"
]
reason = "the speed grade delays the clock leaves named in eco/fast/clock_list.txt with one delay cell each (fastclk_1 to fastclk_22), ahead of the leaf driver's input, which is the only change to each leaf driver: the earliest port registers' leaves, to bring both port-register skew figures under 5% of 833.3 ps, and leaves that capture failing setup paths where the paths that they launch keep slack"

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

# Power from the sustained workload at 833.3 ps
# The design description gives clk at 857.6 ps, which sign-off appends to
# every run, so the workload overrides it. The supply is fed at the M9 straps.
[power]
workload = "test=workload +period_ns=0.8333"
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
