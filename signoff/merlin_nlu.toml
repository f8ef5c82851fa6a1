# Merlin-NLU sign-off: the locked limits plus the files and settings of this implementation
include = "signoff/merlin_nlu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/merlin_nlu.v"
def = "build/flow/results/asap7/merlin_nlu/base/6_final.def"
gds = "build/flow/results/asap7/merlin_nlu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hrst_n"]
modes = ["func"]
reason = "each reset is synchronized in its own domain before it reaches any other flop"

[[crossing]]
scheme = "other"
from = ["rst_n", "hrst_n", "test_mode"]
modes = ["shift"]
reason = "in scan shift test_mode may select the raw reset pins through the bypass muxes, which the tester holds static"

# Budgets that the limits leave open: the scan pins in every mode, and the functional pins during scan shift,
# where they keep their functional figures.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
