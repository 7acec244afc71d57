# ==============================================================================
# aswan_cqc.toml
# Sign-off configuration of the aswan_cqc level
# ==============================================================================

include  = "signoff/aswan_cqc.limits.toml"
design   = "design.json"
patience = 3

# ------------------------------------------------------------------------------
# Built files
# ------------------------------------------------------------------------------

# layout names the routed result: eco_final after the ECO stage, or final for
# the routed database that the ECO stage reads (-D layout=final).
[vars]
build  = "build"
layout = "eco_final"

[files]
synth = "$build/synth/aswan_cqc.v"
def   = "$build/layout/$layout.def"
gds   = "$build/layout/$layout.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros, each with its behavioural model
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/macro_trace_pkg.sv", "tb/macros/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/macro_trace_pkg.sv", "tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/macro_trace_pkg.sv", "tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/macro_trace_pkg.sv", "tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/macro_trace_pkg.sv", "tb/macros/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan, added in layout
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into chains after placement"

# ------------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------------

# The locked limits budget the scan ports in scan_shift only. In func, scan_en
# is 0 and the chains carry no data from outside, so the ports take the budget
# of the other east-edge ports.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

# ------------------------------------------------------------------------------
# Power and IR
# ------------------------------------------------------------------------------

# Feed points are the bumps on a 50 um pitch, VSS from (18.5, 47.5) um and
# VDD 25 um further in both directions, each at five points along the M9
# strap under its 16 um pad, those inside the core. The lists are the file
# bumps.toml that the grid stage writes (flow/grid.tcl). Macro power is
# the specification's 4 mW (64x256, 256x64) or 1.5 mW (smaller macros) times
# the enable duty of the busiest instance of each macro in the full-load
# window, as the power check measured it on the routed netlist (make
# check-power writes these figures). The command adds it to the power that
# each macro's Liberty view gives.
[power]
workload = "test=workload"
sources.VSS = [
  ["M9", 18.50, 40.50],
  ["M9", 18.50, 44.00],
  ["M9", 18.50, 47.50],
  ["M9", 18.50, 51.00],
  ["M9", 18.50, 54.50],
  ["M9", 18.50, 90.50],
  ["M9", 18.50, 94.00],
  ["M9", 18.50, 97.50],
  ["M9", 18.50, 101.00],
  ["M9", 18.50, 104.50],
  ["M9", 18.50, 140.50],
  ["M9", 18.50, 144.00],
  ["M9", 18.50, 147.50],
  ["M9", 18.50, 151.00],
  ["M9", 18.50, 154.50],
  ["M9", 68.50, 40.50],
  ["M9", 68.50, 44.00],
  ["M9", 68.50, 47.50],
  ["M9", 68.50, 51.00],
  ["M9", 68.50, 54.50],
  ["M9", 68.50, 90.50],
  ["M9", 68.50, 94.00],
  ["M9", 68.50, 97.50],
  ["M9", 68.50, 101.00],
  ["M9", 68.50, 104.50],
  ["M9", 68.50, 140.50],
  ["M9", 68.50, 144.00],
  ["M9", 68.50, 147.50],
  ["M9", 68.50, 151.00],
  ["M9", 68.50, 154.50],
  ["M9", 118.50, 40.50],
  ["M9", 118.50, 44.00],
  ["M9", 118.50, 47.50],
  ["M9", 118.50, 51.00],
  ["M9", 118.50, 54.50],
  ["M9", 118.50, 90.50],
  ["M9", 118.50, 94.00],
  ["M9", 118.50, 97.50],
  ["M9", 118.50, 101.00],
  ["M9", 118.50, 104.50],
  ["M9", 118.50, 140.50],
  ["M9", 118.50, 144.00],
  ["M9", 118.50, 147.50],
  ["M9", 118.50, 151.00],
  ["M9", 118.50, 154.50],
  ["M9", 168.50, 40.50],
  ["M9", 168.50, 44.00],
  ["M9", 168.50, 47.50],
  ["M9", 168.50, 51.00],
  ["M9", 168.50, 54.50],
  ["M9", 168.50, 90.50],
  ["M9", 168.50, 94.00],
  ["M9", 168.50, 97.50],
  ["M9", 168.50, 101.00],
  ["M9", 168.50, 104.50],
  ["M9", 168.50, 140.50],
  ["M9", 168.50, 144.00],
  ["M9", 168.50, 147.50],
  ["M9", 168.50, 151.00],
  ["M9", 168.50, 154.50],
]
sources.VDD = [
  ["M9", 43.50, 15.50],
  ["M9", 43.50, 19.00],
  ["M9", 43.50, 22.50],
  ["M9", 43.50, 26.00],
  ["M9", 43.50, 29.50],
  ["M9", 43.50, 65.50],
  ["M9", 43.50, 69.00],
  ["M9", 43.50, 72.50],
  ["M9", 43.50, 76.00],
  ["M9", 43.50, 79.50],
  ["M9", 43.50, 115.50],
  ["M9", 43.50, 119.00],
  ["M9", 43.50, 122.50],
  ["M9", 43.50, 126.00],
  ["M9", 43.50, 129.50],
  ["M9", 43.50, 165.50],
  ["M9", 43.50, 169.00],
  ["M9", 43.50, 172.50],
  ["M9", 43.50, 176.00],
  ["M9", 93.50, 15.50],
  ["M9", 93.50, 19.00],
  ["M9", 93.50, 22.50],
  ["M9", 93.50, 26.00],
  ["M9", 93.50, 29.50],
  ["M9", 93.50, 65.50],
  ["M9", 93.50, 69.00],
  ["M9", 93.50, 72.50],
  ["M9", 93.50, 76.00],
  ["M9", 93.50, 79.50],
  ["M9", 93.50, 115.50],
  ["M9", 93.50, 119.00],
  ["M9", 93.50, 122.50],
  ["M9", 93.50, 126.00],
  ["M9", 93.50, 129.50],
  ["M9", 93.50, 165.50],
  ["M9", 93.50, 169.00],
  ["M9", 93.50, 172.50],
  ["M9", 93.50, 176.00],
  ["M9", 143.50, 15.50],
  ["M9", 143.50, 19.00],
  ["M9", 143.50, 22.50],
  ["M9", 143.50, 26.00],
  ["M9", 143.50, 29.50],
  ["M9", 143.50, 65.50],
  ["M9", 143.50, 69.00],
  ["M9", 143.50, 72.50],
  ["M9", 143.50, 76.00],
  ["M9", 143.50, 79.50],
  ["M9", 143.50, 115.50],
  ["M9", 143.50, 119.00],
  ["M9", 143.50, 122.50],
  ["M9", 143.50, 126.00],
  ["M9", 143.50, 129.50],
  ["M9", 143.50, 165.50],
  ["M9", 143.50, 169.00],
  ["M9", 143.50, 172.50],
  ["M9", 143.50, 176.00],
  ["M9", 193.50, 15.50],
  ["M9", 193.50, 19.00],
  ["M9", 193.50, 22.50],
  ["M9", 193.50, 26.00],
  ["M9", 193.50, 29.50],
  ["M9", 193.50, 65.50],
  ["M9", 193.50, 69.00],
  ["M9", 193.50, 72.50],
  ["M9", 193.50, 76.00],
  ["M9", 193.50, 79.50],
  ["M9", 193.50, 115.50],
  ["M9", 193.50, 119.00],
  ["M9", 193.50, 122.50],
  ["M9", 193.50, 126.00],
  ["M9", 193.50, 129.50],
  ["M9", 193.50, 165.50],
  ["M9", 193.50, 169.00],
  ["M9", 193.50, 172.50],
  ["M9", 193.50, 176.00],
]
macro_mw.fakeram7_64x256     = 1.995
macro_mw.fakeram_256x64      = 4.000
macro_mw.fakeram7_64x28      = 1.500
macro_mw.fakeregfile_128x64  = 1.500
macro_mw.fakeregfile_32x46   = 0.320

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
reason = "core reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage"]
reason = "APB reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["presetn"]
to     = ["u_apb.u_presetn_sync.first_stage"]
reason = "both edges of the APB reset reach the core half of the bridge through a plain two-flop synchronizer"

[[crossing]]
scheme = "other"
from   = ["presetn"]
to     = ["u_apb.apb_prdata", "u_apb.apb_pslverr", "u_apb.pready_q", "u_apb.request", "u_gate_apb.u_icg.ENA"]
reason = "the synchronized APB reset asserts asynchronously into the synchronous resets of the pclk flops and the APB unit gate; it is held for at least two pclk cycles, so every flop settles in reset, and its release is synchronous"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.acknowledge", "u_apb.request"]
reason = "four-phase request and acknowledge levels of the APB bridge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.held_address", "u_apb.held_wdata", "u_apb.held_write"]
reason = "address, data and direction are held stable from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.result_rdata", "u_apb.result_error"]
reason = "read data and error are held stable from before the acknowledge rises until the next request"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]"]
reason = "no register implements write data bits 29 to 16; CMD takes its command from bits 31 and 30"

[[allow]]
what   = "unread_input"
names  = ["axi_bresp[0]"]
reason = "OKAY and EXOKAY both count as success and SLVERR and DECERR both as a write error, so only bit 1 decides"
