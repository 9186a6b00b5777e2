include = ["signoff/lopburi_bank.limits.toml", "signoff/lopburi_bank.power.toml"]
design = "design.json"
patience = 4

# The final database is the closing ECO's, which mends on the routed database what the flow left (make closing).
[files]
synth = "build/lopburi_bank/1_synth.v"
odb = "build/lopburi_bank/closing/6_final.odb"
gds = "build/lopburi_bank/closing/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lopburi_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lopburi_bank.shift.sdc"]

# Our own simulation models: the kit's data-macro model ORs writes, the tag macro ships only a stub, and all three
# apply the fault package's read masks and upsets.
[[macro]]
name = "fakeram_256x64"
model = ["tb/lopburi_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/lopburi_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/lopburi_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL ties scan_out low"

# Directed tests of map, event, APB reset and refill corner cases, one run a case, with the same fault package and
# macro models as the main bench.
[[extra_bench]]
top = "lopburi_review_tb"
files = [
  "tb/lopburi_fault_pkg.sv",
  "tb/models/fakeram_256x64.sv",
  "tb/models/fakeram7_64x256.sv",
  "tb/models/fakeram7_256x32.sv",
  "tb/lopburi_review_tb.sv",
]
timescale = "1ns/1ps"
plusargs = [
  "+test=review_case1",
  "+test=review_case2",
  "+test=review_case3",
  "+test=review_case4",
  "+test=review_case5",
  "+test=review_case6",
]

[power]
workload = "test=workload"

# Scan ports in functional mode. Chain 0 is clocked by pclk and keeps the APB budget; chains 1 to 23 are on clk and
# keep the command and response budgets. scan_en is 0 in this mode, so these paths are timed only to bound them.
[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.365]

# Map commands under READ hits that keep changing the row's entry, and tag rows rewritten around an uncorrectable
# entry
[[extra_bench]]
top = "lopburi_cover_tb"
files = ["tb/lopburi_fault_pkg.sv", "tb/lopburi_ref_pkg.sv", "tb/models/fakeram_256x64.sv",
         "tb/models/fakeram7_64x256.sv", "tb/models/fakeram7_256x32.sv", "tb/lopburi_cover_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=map_contention +seed=1", "+test=map_contention +seed=2", "+test=tag_write_back +seed=1",
            "+test=tag_write_back +seed=2", "+test=tag_write_back +seed=3"]

# Handshake outputs at the edge at which each synchronised reset acts, over fall times and phases, and a tag entry
# miscorrected into a copy of another in the same set
[[extra_bench]]
top = "lopburi_corner_tb"
files = ["tb/lopburi_fault_pkg.sv", "tb/lopburi_ref_pkg.sv", "tb/models/fakeram_256x64.sv",
         "tb/models/fakeram7_64x256.sv", "tb/models/fakeram7_256x32.sv", "tb/lopburi_corner_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=core_reset_edge", "+test=apb_reset_edge", "+test=tag_copy_hit"]

[[coverage.exclude]]
module = "lopburi_apb"
text = ["end else if (core_wait) begin"]
reason = "The else arm needs PSEL held with PENABLE low after the setup phase, which APB4 never allows, so in every legal cycle a transfer completes, starts or waits for the core. An exclusion takes the whole line, so the arm that waits for the core is left out too, although the benches reach it."

[[coverage.exclude]]
module = "lopburi_erasure_map"
text = ["end else if (|free_general) begin", "if (insert_urgent) begin"]
reason = "At LANES = 2 the update buffer never holds more than two entries, so it never fills. DRD reads the map only in cycles of one parity after a core reset, and a firmware command reads its row only in a free cycle after one without a map read, so each pair of cycles holds at most one map read and one free cycle that writes a buffered entry (specification, section Writes and drops, with the buffer bound of make model and the review bench's watch). This leaves out the drop and the push-out of a count entry. An exclusion takes the whole line, so the allocation arm on the drop's line is left out too, although the benches reach it."

# Crossings between clk and pclk (the specification's Clocks and crossings section)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_up_reg", "u_apb.request_toggle_reg", "u_regs.answer_toggle_reg", "u_regs.core_up_reg", "u_regs.irq_status[*]_reg"]
reason = "request and answer toggles, the two domains' up levels and the IRQ_STATUS levels, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.sync_stage1_reg"]
reason = "asynchronous core reset into its two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.sync_stage1_reg"]
reason = "asynchronous APB reset into its two-flop reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_data[*]_reg", "u_apb.request_write_reg", "u_apb.request_address[*]_reg"]
reason = "held request data, sampled by the core at least two clk edges after the synchronised request toggle flips"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_data[*]_reg"]
reason = "held answer data, sampled by apb_prdata at least two pclk edges after the synchronised answer toggle flips"

# Inputs that no register reads (the specification's APB register table)
[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pprot[*]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
  "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
  "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
  "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "registers are word aligned, PPROT is ignored, and no writable register field uses write data bits 13 to 15 or 18 to 31"
