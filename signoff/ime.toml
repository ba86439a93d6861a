include = "signoff/ime.limits.toml"
design = "design.json"

[files]
synth = "build/ime/1_synth.v"
odb = "build/ime/6_dpl.odb"

[[mode]]
name = "func"
sdc = ["flow/ime.sdc"]
vars = { IME_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/ime.sdc"]
vars = { IME_MODE = "shift" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.v"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and is released through two-flop synchronizers on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.xreq", "u_regs.xack", "u_regs.refresh", "u_regs.sreq", "u_regs.sack"]
reason = "four-phase handshakes of the parameter and STATUS crossings between clk and hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.lambda_cross", "u_regs.wbase_cross", "u_regs.status_hold"]
reason = "values held stable by their handshake while the other side captures them"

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
