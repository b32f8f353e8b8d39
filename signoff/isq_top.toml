# ==============================================================================
# isq_top.toml
# Top-level sign-off configuration
# ==============================================================================

include = "signoff/isq_top.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/isq_top/1_synth.v"
odb   = "build/isq_top/final.odb"
gds   = "build/isq_top/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/isq_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/isq_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Hardened slice
# ------------------------------------------------------------------------------

[[macro]]
name = "isq_slice"
lef  = "build/isq_slice/isq_slice.lef"
gds  = "build/isq_slice/final.gds"
lib  = { slow = "build/isq_slice/isq_slice_SS.lib", typical = "build/isq_slice/isq_slice_TT.lib", fast = "build/isq_slice/isq_slice_FF.lib" }

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous core reset pin, taken through the reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["ctrl_early_en"]
reason = "EARLY_EN level from isq_csr into a two-stage synchronizer on clk, read alone"

[[crossing]]
scheme = "synchroniser"
from   = ["ctrl_count_run", "ctrl_count_clear"]
reason = "counter run level (COUNT_EN and not COUNT_CLEAR, registered on hclk) and COUNT_CLEAR, each into a two-stage synchronizer on clk; the counters clear on the one and add on the other, so the synchronizers resolving a cycle apart can delay a count but never add one"

[[crossing]]
scheme = "synchroniser"
from   = ["count_req"]
reason = "counter-read request level of the four-phase handshake, into a two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["count_ack"]
reason = "acknowledge level of the four-phase handshake, into a two-stage synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync.stage2_q"]
reason = "core reset state, a level into a two-stage synchronizer on hclk"

[[crossing]]
scheme = "qualified"
from   = ["count_select"]
to     = ["count_data"]
reason = "counter select, held by isq_csr from before the request until after the acknowledge; the holding register loads only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["count_data"]
to     = ["u_csr.snapshot_q"]
reason = "holding register of the counters, loaded before the acknowledge rises; isq_csr takes its snapshot only on the synchronized acknowledge"

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_addr[0]", "ahb_addr[1]", "ahb_trans[0]", "ahb_size",
          "ahb_wdata[3]", "ahb_wdata[4]", "ahb_wdata[5]", "ahb_wdata[6]", "ahb_wdata[7]",
          "ahb_wdata[8]", "ahb_wdata[9]", "ahb_wdata[10]", "ahb_wdata[11]", "ahb_wdata[12]",
          "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]",
          "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]",
          "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]",
          "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "only ahb_addr[11:2] is decoded and every size is a word access; a transfer is taken on ahb_trans[1] alone, and CTRL holds three bits of write data"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "isq_slice/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis, and the slice chains, tied off in the RTL, are joined to the scan ports; with scan_en at 0 no slice reads its scan inputs"

# ------------------------------------------------------------------------------
# Port budgets, drivers and loads
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.250]
output_ns = [0.0, 1.250]

[[timing.port]]
name     = "hresetn"
input_ns = [0.0, 1.250]

# Scan outputs are captured only in the shift mode. In the functional mode
# they keep the shift mode's share of the period (600 ps of 10 ns) for a chip
# that shares the pin: 71 ps of clk, and 150 ps of hclk on scan_out[73]. The
# default output budget is none, and every other output is named below.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.071]

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name      = "cred_return*"
output_ns = [0.0, 0.590]

[[timing.port]]
name      = "wake_*"
output_ns = [0.0, 0.590]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 6

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# The false paths from hresetn to the AHB-Lite outputs rest on the bench's
# check that the release of the fabric reset moves no output.
[[fault]]
patch = "tests/cases/csr_release_moves_output.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=storm"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# Three points along each M9 strap under every 16 um bump pad, as written by
# flow/top/bump_sources.py (make top-sources) for the current die.
sources.VDD = [
    ["M9", 17.336, 12.990], ["M9", 17.336, 19.990], ["M9", 17.336, 26.990], ["M9", 11.086, 12.990],
    ["M9", 11.086, 19.990], ["M9", 11.086, 26.990], ["M9", 117.336, 12.990], ["M9", 117.336, 19.990],
    ["M9", 117.336, 26.990], ["M9", 111.086, 12.990], ["M9", 111.086, 19.990], ["M9", 111.086, 26.990],
    ["M9", 217.336, 12.990], ["M9", 217.336, 19.990], ["M9", 217.336, 26.990], ["M9", 211.086, 12.990],
    ["M9", 211.086, 19.990], ["M9", 211.086, 26.990], ["M9", 317.336, 12.990], ["M9", 317.336, 19.990],
    ["M9", 317.336, 26.990], ["M9", 311.086, 12.990], ["M9", 311.086, 19.990], ["M9", 311.086, 26.990],
    ["M9", 67.336, 62.990], ["M9", 67.336, 69.990], ["M9", 67.336, 76.990], ["M9", 61.086, 62.990],
    ["M9", 61.086, 69.990], ["M9", 61.086, 76.990], ["M9", 167.336, 62.990], ["M9", 167.336, 69.990],
    ["M9", 167.336, 76.990], ["M9", 161.086, 62.990], ["M9", 161.086, 69.990], ["M9", 161.086, 76.990],
    ["M9", 267.336, 62.990], ["M9", 267.336, 69.990], ["M9", 267.336, 76.990], ["M9", 261.086, 62.990],
    ["M9", 261.086, 69.990], ["M9", 261.086, 76.990], ["M9", 17.336, 112.990], ["M9", 17.336, 119.990],
    ["M9", 17.336, 126.990], ["M9", 11.086, 112.990], ["M9", 11.086, 119.990], ["M9", 11.086, 126.990],
    ["M9", 117.336, 112.990], ["M9", 117.336, 119.990], ["M9", 117.336, 126.990], ["M9", 111.086, 112.990],
    ["M9", 111.086, 119.990], ["M9", 111.086, 126.990], ["M9", 217.336, 112.990], ["M9", 217.336, 119.990],
    ["M9", 217.336, 126.990], ["M9", 211.086, 112.990], ["M9", 211.086, 119.990], ["M9", 211.086, 126.990],
    ["M9", 317.336, 112.990], ["M9", 317.336, 119.990], ["M9", 317.336, 126.990], ["M9", 311.086, 112.990],
    ["M9", 311.086, 119.990], ["M9", 311.086, 126.990], ["M9", 67.336, 162.990], ["M9", 67.336, 169.990],
    ["M9", 67.336, 176.990], ["M9", 61.086, 162.990], ["M9", 61.086, 169.990], ["M9", 61.086, 176.990],
    ["M9", 167.336, 162.990], ["M9", 167.336, 169.990], ["M9", 167.336, 176.990], ["M9", 161.086, 162.990],
    ["M9", 161.086, 169.990], ["M9", 161.086, 176.990], ["M9", 267.336, 162.990], ["M9", 267.336, 169.990],
    ["M9", 267.336, 176.990], ["M9", 261.086, 162.990], ["M9", 261.086, 169.990], ["M9", 261.086, 176.990],
    ["M9", 17.336, 212.990], ["M9", 17.336, 219.990], ["M9", 17.336, 226.990], ["M9", 11.086, 212.990],
    ["M9", 11.086, 219.990], ["M9", 11.086, 226.990], ["M9", 117.336, 212.990], ["M9", 117.336, 219.990],
    ["M9", 117.336, 226.990], ["M9", 111.086, 212.990], ["M9", 111.086, 219.990], ["M9", 111.086, 226.990],
    ["M9", 217.336, 212.990], ["M9", 217.336, 219.990], ["M9", 217.336, 226.990], ["M9", 211.086, 212.990],
    ["M9", 211.086, 219.990], ["M9", 211.086, 226.990], ["M9", 317.336, 212.990], ["M9", 317.336, 219.990],
    ["M9", 317.336, 226.990], ["M9", 311.086, 212.990], ["M9", 311.086, 219.990], ["M9", 311.086, 226.990],
    ["M9", 67.336, 262.990], ["M9", 67.336, 269.990], ["M9", 67.336, 276.990], ["M9", 61.086, 262.990],
    ["M9", 61.086, 269.990], ["M9", 61.086, 276.990], ["M9", 167.336, 262.990], ["M9", 167.336, 269.990],
    ["M9", 167.336, 276.990], ["M9", 161.086, 262.990], ["M9", 161.086, 269.990], ["M9", 161.086, 276.990],
    ["M9", 267.336, 262.990], ["M9", 267.336, 269.990], ["M9", 267.336, 276.990], ["M9", 261.086, 262.990],
    ["M9", 261.086, 269.990], ["M9", 261.086, 276.990]
]
sources.VSS = [
    ["M9", 64.211, 12.990], ["M9", 64.211, 19.990], ["M9", 64.211, 26.990], ["M9", 57.961, 12.990],
    ["M9", 57.961, 19.990], ["M9", 57.961, 26.990], ["M9", 164.211, 12.990], ["M9", 164.211, 19.990],
    ["M9", 164.211, 26.990], ["M9", 157.961, 12.990], ["M9", 157.961, 19.990], ["M9", 157.961, 26.990],
    ["M9", 264.211, 12.990], ["M9", 264.211, 19.990], ["M9", 264.211, 26.990], ["M9", 257.961, 12.990],
    ["M9", 257.961, 19.990], ["M9", 257.961, 26.990], ["M9", 14.211, 62.990], ["M9", 14.211, 69.990],
    ["M9", 14.211, 76.990], ["M9", 7.961, 62.990], ["M9", 7.961, 69.990], ["M9", 7.961, 76.990],
    ["M9", 114.211, 62.990], ["M9", 114.211, 69.990], ["M9", 114.211, 76.990], ["M9", 107.961, 62.990],
    ["M9", 107.961, 69.990], ["M9", 107.961, 76.990], ["M9", 214.211, 62.990], ["M9", 214.211, 69.990],
    ["M9", 214.211, 76.990], ["M9", 207.961, 62.990], ["M9", 207.961, 69.990], ["M9", 207.961, 76.990],
    ["M9", 314.211, 62.990], ["M9", 314.211, 69.990], ["M9", 314.211, 76.990], ["M9", 307.961, 62.990],
    ["M9", 307.961, 69.990], ["M9", 307.961, 76.990], ["M9", 64.211, 112.990], ["M9", 64.211, 119.990],
    ["M9", 64.211, 126.990], ["M9", 57.961, 112.990], ["M9", 57.961, 119.990], ["M9", 57.961, 126.990],
    ["M9", 164.211, 112.990], ["M9", 164.211, 119.990], ["M9", 164.211, 126.990], ["M9", 157.961, 112.990],
    ["M9", 157.961, 119.990], ["M9", 157.961, 126.990], ["M9", 264.211, 112.990], ["M9", 264.211, 119.990],
    ["M9", 264.211, 126.990], ["M9", 257.961, 112.990], ["M9", 257.961, 119.990], ["M9", 257.961, 126.990],
    ["M9", 14.211, 162.990], ["M9", 14.211, 169.990], ["M9", 14.211, 176.990], ["M9", 7.961, 162.990],
    ["M9", 7.961, 169.990], ["M9", 7.961, 176.990], ["M9", 114.211, 162.990], ["M9", 114.211, 169.990],
    ["M9", 114.211, 176.990], ["M9", 107.961, 162.990], ["M9", 107.961, 169.990], ["M9", 107.961, 176.990],
    ["M9", 214.211, 162.990], ["M9", 214.211, 169.990], ["M9", 214.211, 176.990], ["M9", 207.961, 162.990],
    ["M9", 207.961, 169.990], ["M9", 207.961, 176.990], ["M9", 314.211, 162.990], ["M9", 314.211, 169.990],
    ["M9", 314.211, 176.990], ["M9", 307.961, 162.990], ["M9", 307.961, 169.990], ["M9", 307.961, 176.990],
    ["M9", 64.211, 212.990], ["M9", 64.211, 219.990], ["M9", 64.211, 226.990], ["M9", 57.961, 212.990],
    ["M9", 57.961, 219.990], ["M9", 57.961, 226.990], ["M9", 164.211, 212.990], ["M9", 164.211, 219.990],
    ["M9", 164.211, 226.990], ["M9", 157.961, 212.990], ["M9", 157.961, 219.990], ["M9", 157.961, 226.990],
    ["M9", 264.211, 212.990], ["M9", 264.211, 219.990], ["M9", 264.211, 226.990], ["M9", 257.961, 212.990],
    ["M9", 257.961, 219.990], ["M9", 257.961, 226.990], ["M9", 14.211, 262.990], ["M9", 14.211, 269.990],
    ["M9", 14.211, 276.990], ["M9", 7.961, 262.990], ["M9", 7.961, 269.990], ["M9", 7.961, 276.990],
    ["M9", 114.211, 262.990], ["M9", 114.211, 269.990], ["M9", 114.211, 276.990], ["M9", 107.961, 262.990],
    ["M9", 107.961, 269.990], ["M9", 107.961, 276.990], ["M9", 214.211, 262.990], ["M9", 214.211, 269.990],
    ["M9", 214.211, 276.990], ["M9", 207.961, 262.990], ["M9", 207.961, 269.990], ["M9", 207.961, 276.990],
    ["M9", 314.211, 262.990], ["M9", 314.211, 269.990], ["M9", 314.211, 276.990], ["M9", 307.961, 262.990],
    ["M9", 307.961, 269.990], ["M9", 307.961, 276.990]
]
