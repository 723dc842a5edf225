include = ["signoff/ccu_bank.limits.toml", "signoff/ccu_bank.sources.toml"]
design = "designs/ccu_bank.json"

# A saved layout can be judged with -D layout=FOLDER.
[vars]
layout = "build/ccu_bank"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# DECKS
# The flow's deck drops nearly every marker of the M1 to M3 rules on gaps at
# short edges (tip to side and tip to tip, S.2 to S.5); this deck measures
# them (items own/short_edges/RULE).
[decks]
own = ["signoff/decks/short_edges.drc"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ccu_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccu_bank_shift.sdc"]

# PORT BUDGETS
# The bank's own budgets, from the plan's split of each link cycle between
# the top and the bank. Every link signal is registered on both sides.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and the two chains stitched after placement. The RTL declares the scan ports and ties scan_out low."

# UNUSED INPUTS
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The bank has no reset synchronizer to bypass. The port keeps the test interface of the bank the same as that of the top."
