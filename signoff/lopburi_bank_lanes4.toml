# Sign-off of the four-lane bank (LANES = 4, chosen by a define in its design description), built on the updated
# kit from synthesis on
include = ["signoff/lopburi_bank_lanes4.limits.toml", "signoff/lopburi_bank_lanes4.power.toml"]
design = "designs/lopburi_bank_lanes4.json"
patience = 4

# The final database is the closing ECO's, which mends on the routed database what the flow left (make lanes4-eco).
[files]
synth = "build/lopburi_bank_lanes4/1_synth.v"
odb = "build/lopburi_bank_lanes4/eco/6_final.odb"
gds = "build/lopburi_bank_lanes4/eco/6_final.gds"

# Every corner is extracted with the updated rules, whose M1 to M7 capacitance is 10% over the kit's
# (written by the four-lane kit update).
[[corner]]
name = "SS"
rcx = "build/lopburi_bank_lanes4/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/lopburi_bank_lanes4/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/lopburi_bank_lanes4/kit_update/rcx_patterns.rules"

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

# The review and cover benches of the two-lane bank are not run here: at LANES = 4 the review bench does not build
# and the cover bench checks two-lane accept timing until it reads the ID register. Both stand in tb/pending, and
# make lanes4-locked-benches runs them.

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

[[coverage.exclude]]
module = "lopburi_apb"
text = ["end else if (core_wait) begin"]
reason = "The else arm needs PSEL held with PENABLE low after the setup phase, which APB4 never allows, so in every legal cycle a transfer completes, starts or waits for the core. An exclusion takes the whole line, so the arm that waits for the core is left out too, although the benches reach it."

[[coverage.exclude]]
module = "lopburi_erasure_map"
text = ["end else if (|free_general) begin", "if (insert_urgent) begin"]
reason = "At LANES = 4 the accept stage reserves a general entry for every command in flight, and holds cmd_ready low when the free entries could not take one more, so every insert finds room (specification, section Writes and drops, with the four-lane buffer search of make model and the assertion in lopburi_erasure_map that nothing is dropped). This leaves out the drop and the push-out of a count entry. An exclusion takes the whole line, so the allocation arm on the drop's line is left out too, although the benches reach it."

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

# Four-lane cases under full-rate READ hits: failed macros at thresholds 2 and 0, two failed macros in one row,
# corrections alternating between the ways of a row, firmware map commands, each reset alone, and buffered rows that
# differ in one row bit beside firmware commands. One more case, on an idle bank, has an uncorrectable map entry that
# MAP_CMD reads and clears leave in place and the next checked read rewrites clear.
[[extra_bench]]
top = "lopburi_lanes4_tb"
files = ["tb/lopburi_fault_pkg.sv", "tb/lopburi_ref_pkg.sv", "tb/models/fakeram_256x64.sv",
         "tb/models/fakeram7_64x256.sv", "tb/models/fakeram7_256x32.sv", "tb/lopburi_lanes4_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=failed_macro +seed=1", "+test=failed_macro +seed=2", "+test=failed_macro_off +seed=1",
            "+test=two_macros +seed=1", "+test=alternating +seed=1", "+test=neighbour_rows +seed=1",
            "+test=map_commands +seed=1", "+test=map_commands_busy +seed=1", "+test=core_reset +seed=1",
            "+test=apb_reset +seed=1", "+test=latency +seed=1", "+test=map_error_rewrite +seed=1"]

# The review cases at four lanes under full-rate READ hits, with a watch on the update buffer, and a case that takes
# the general entries of the buffer in many orders
[[extra_bench]]
top = "lopburi_lanes4_review_tb"
files = ["tb/lopburi_fault_pkg.sv", "tb/lopburi_ref_pkg.sv", "tb/models/fakeram_256x64.sv",
         "tb/models/fakeram7_64x256.sv", "tb/models/fakeram7_256x32.sv", "tb/lopburi_lanes4_review_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=review_case1 +seed=1", "+test=review_case2 +seed=1", "+test=review_case3 +seed=1",
            "+test=review_case4 +seed=1", "+test=review_case5 +seed=1", "+test=review_case6 +seed=1",
            "+test=buffer_entries +seed=1", "+test=buffer_entries +seed=2"]

# Map commands against changing entries, in every other slot and in every slot, and tag rows rewritten around an
# uncorrectable entry, with cmd_ready held to the four-lane accept rule
[[extra_bench]]
top = "lopburi_lanes4_cover_tb"
files = ["tb/lopburi_fault_pkg.sv", "tb/lopburi_ref_pkg.sv", "tb/models/fakeram_256x64.sv",
         "tb/models/fakeram7_64x256.sv", "tb/models/fakeram7_256x32.sv", "tb/lopburi_lanes4_cover_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=map_contention +seed=1", "+test=map_contention +seed=2", "+test=map_contention_full +seed=1",
            "+test=tag_write_back +seed=1", "+test=tag_write_back +seed=2", "+test=tag_write_back +seed=3"]

# Handshake outputs at the edge at which each synchronised reset acts, over fall times and phases, and a tag entry
# miscorrected into a copy of another in the same set
[[extra_bench]]
top = "lopburi_corner_tb"
files = ["tb/lopburi_fault_pkg.sv", "tb/lopburi_ref_pkg.sv", "tb/models/fakeram_256x64.sv",
         "tb/models/fakeram7_64x256.sv", "tb/models/fakeram7_256x32.sv", "tb/lopburi_corner_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=core_reset_edge", "+test=apb_reset_edge", "+test=tag_copy_hit"]
