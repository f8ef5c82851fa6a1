# Merlin-NLU at eight lanes: its locked limits, the derivative's sources and bench, and its layout
include = "signoff/merlin_nlu_x8.limits.toml"
design = "x8/merlin_nlu_x8.json"

[files]
synth = "build/x8/synth/merlin_nlu_x8.v"
def = "build/x8/flow/results/asap7/merlin_nlu_x8/base/6_final.def"
gds = "build/x8/flow/results/asap7/merlin_nlu_x8/base/6_final.gds"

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

# Crossings between clk and hclk

[[crossing]]
scheme = "synchroniser"
from = ["u_nlu.u_config_sync.request_reg", "u_nlu.u_config_sync.ack_reg", "u_nlu.u_config_sync.active_valid_reg"]
reason = "The commit request and its acknowledge are single levels of a four-phase handshake, each through two flops. The core's valid-set flag is a level too, set when a set is applied and cleared by the core reset, and the fabric side reads it only to ask for a reload."

[[crossing]]
scheme = "qualified"
from = ["u_nlu.u_config_sync.held_reg"]
to = ["u_nlu.u_config_sync.active_reg"]
reason = "The held set is written only by a commit, which the registers refuse while one is pending, so it is still from the rise of the request until the acknowledge returns. The core copies it into the active set only on the request seen through u_sync_to_core."

[[crossing]]
scheme = "synchroniser"
from = ["u_nlu.u_config_sync.load_request_reg", "u_nlu.u_config_sync.window_reg"]
reason = "The load request rises only while the window is seen closed and falls only while it is seen open, and the window follows the request once the core is idle, so each level changes only after the other side has answered."

[[crossing]]
scheme = "synchroniser"
from = ["u_nlu.core_running_reg"]
reason = "The core's running flag is a level, cleared by the core reset and set when it ends. The AHB slave reads it through two flops on hclk only to choose how it answers while the fabric side is in reset as well."

[[crossing]]
scheme = "synchroniser"
from = ["u_nlu.u_config_sync.event_request_reg", "u_nlu.u_config_sync.event_ack_reg"]
reason = "The length and mode error events cross by a four-phase request and acknowledge each, one bit apiece, and the AHB registers keep them as sticky flags."

# Gamma and beta are written on hclk and read on clk inside their macros, where the crossing search does not
# look, so they take no entry here. Writes complete only while the load window is open, and the testbench
# writes the tables inside and outside the window during layer-norm traffic.

# netlist structure

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "The slave decodes only HTRANS[1], because it treats SEQ as NONSEQ and BUSY as IDLE."

# The reset rules that the specification states for internal state (every pipeline clock gate open and
# every valid bit clear while a domain is in reset) are checked by assertions bound into the design,
# which the main bench may not do, so they run as a second bench of the same top.
[[extra_bench]]
top = "merlin_nlu_tb"
files = ["build/x8/src/tb/merlin_nlu_tb.sv", "tb/merlin_nlu_assertions.sv"]
plusargs = ["+test=resets"]

# A checker bound into every memory macro holds its gated clocks to its requests, on the runs that use the memories most.
[[extra_bench]]
top = "merlin_nlu_tb"
files = ["build/x8/src/tb/merlin_nlu_tb.sv", "tb/merlin_nlu_memory_clocks.sv"]
plusargs = ["+test=workload", "+test=softmax", "+test=layernorm", "+test=mixed", "+test=ahb", "+test=resets"]

# At 8 lanes the lanes keep their own copies of the configuration. A checker bound into every lane holds
# them to the active set whenever a beat is inside, on the runs that commit and reset during traffic.
[[extra_bench]]
top = "merlin_nlu_tb"
files = ["build/x8/src/tb/merlin_nlu_tb.sv", "tests/x8/config_copies.sv"]
plusargs = ["+test=commit", "+test=resets"]

# Core resets swept over the end of pass one of a softmax row, functional and in scan test, with a checker
# bound into the exponential sum that holds its done flag clear after every edge in reset. The mutant check's
# flattened copy has no exponential sum to bind to, so there the bench checks the ports only.
[[extra_bench]]
top = "nlu_sum_reset_tb"
files = ["tests/x8/sum_reset_tb.sv"]
plusargs = ["+reset=functional", "+reset=scan"]

# Core resets alone in a GELU stream at ten phases of clk, with in_ready and out_valid low from the edge after the entry edge.
[[extra_bench]]
top = "nlu_reset_entry_tb"
files = ["tests/reset_entry_tb.sv"]
defines = ["TOP_MODULE=merlin_nlu_x8", "SCAN_CHAINS=32"]
