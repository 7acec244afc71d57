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

# Feed points are the bumps on a 50 um pitch, VSS on the first strap pitch and
# VDD half a pitch further in both directions, each at five points along the
# M9 strap under its 16 um pad. The lists are the file bumps.toml that the
# grid stage writes (flow/grid.tcl). Macro power is
# the specification's 4 mW (64x256, 256x64) or 1.5 mW (smaller macros) times
# the enable duty of the busiest instance of each macro in the full-load
# window, as the power check measured it on the routed netlist (make
# check-power writes these figures).
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 37.50, 30.30],
  ["M9", 37.50, 33.90],
  ["M9", 37.50, 37.50],
  ["M9", 37.50, 41.10],
  ["M9", 37.50, 44.70],
  ["M9", 37.50, 80.30],
  ["M9", 37.50, 83.90],
  ["M9", 37.50, 87.50],
  ["M9", 37.50, 91.10],
  ["M9", 37.50, 94.70],
  ["M9", 37.50, 130.30],
  ["M9", 37.50, 133.90],
  ["M9", 37.50, 137.50],
  ["M9", 37.50, 141.10],
  ["M9", 37.50, 144.70],
  ["M9", 87.50, 30.30],
  ["M9", 87.50, 33.90],
  ["M9", 87.50, 37.50],
  ["M9", 87.50, 41.10],
  ["M9", 87.50, 44.70],
  ["M9", 87.50, 80.30],
  ["M9", 87.50, 83.90],
  ["M9", 87.50, 87.50],
  ["M9", 87.50, 91.10],
  ["M9", 87.50, 94.70],
  ["M9", 87.50, 130.30],
  ["M9", 87.50, 133.90],
  ["M9", 87.50, 137.50],
  ["M9", 87.50, 141.10],
  ["M9", 87.50, 144.70],
  ["M9", 137.50, 30.30],
  ["M9", 137.50, 33.90],
  ["M9", 137.50, 37.50],
  ["M9", 137.50, 41.10],
  ["M9", 137.50, 44.70],
  ["M9", 137.50, 80.30],
  ["M9", 137.50, 83.90],
  ["M9", 137.50, 87.50],
  ["M9", 137.50, 91.10],
  ["M9", 137.50, 94.70],
  ["M9", 137.50, 130.30],
  ["M9", 137.50, 133.90],
  ["M9", 137.50, 137.50],
  ["M9", 137.50, 141.10],
  ["M9", 137.50, 144.70],
  ["M9", 187.50, 30.30],
  ["M9", 187.50, 33.90],
  ["M9", 187.50, 37.50],
  ["M9", 187.50, 41.10],
  ["M9", 187.50, 44.70],
  ["M9", 187.50, 80.30],
  ["M9", 187.50, 83.90],
  ["M9", 187.50, 87.50],
  ["M9", 187.50, 91.10],
  ["M9", 187.50, 94.70],
  ["M9", 187.50, 130.30],
  ["M9", 187.50, 133.90],
  ["M9", 187.50, 137.50],
  ["M9", 187.50, 141.10],
  ["M9", 187.50, 144.70],
]
sources.VSS = [
  ["M9", 12.50, 5.30],
  ["M9", 12.50, 8.90],
  ["M9", 12.50, 12.50],
  ["M9", 12.50, 16.10],
  ["M9", 12.50, 19.70],
  ["M9", 12.50, 55.30],
  ["M9", 12.50, 58.90],
  ["M9", 12.50, 62.50],
  ["M9", 12.50, 66.10],
  ["M9", 12.50, 69.70],
  ["M9", 12.50, 105.30],
  ["M9", 12.50, 108.90],
  ["M9", 12.50, 112.50],
  ["M9", 12.50, 116.10],
  ["M9", 12.50, 119.70],
  ["M9", 12.50, 155.30],
  ["M9", 12.50, 158.90],
  ["M9", 12.50, 162.50],
  ["M9", 12.50, 166.10],
  ["M9", 12.50, 169.70],
  ["M9", 62.50, 5.30],
  ["M9", 62.50, 8.90],
  ["M9", 62.50, 12.50],
  ["M9", 62.50, 16.10],
  ["M9", 62.50, 19.70],
  ["M9", 62.50, 55.30],
  ["M9", 62.50, 58.90],
  ["M9", 62.50, 62.50],
  ["M9", 62.50, 66.10],
  ["M9", 62.50, 69.70],
  ["M9", 62.50, 105.30],
  ["M9", 62.50, 108.90],
  ["M9", 62.50, 112.50],
  ["M9", 62.50, 116.10],
  ["M9", 62.50, 119.70],
  ["M9", 62.50, 155.30],
  ["M9", 62.50, 158.90],
  ["M9", 62.50, 162.50],
  ["M9", 62.50, 166.10],
  ["M9", 62.50, 169.70],
  ["M9", 112.50, 5.30],
  ["M9", 112.50, 8.90],
  ["M9", 112.50, 12.50],
  ["M9", 112.50, 16.10],
  ["M9", 112.50, 19.70],
  ["M9", 112.50, 55.30],
  ["M9", 112.50, 58.90],
  ["M9", 112.50, 62.50],
  ["M9", 112.50, 66.10],
  ["M9", 112.50, 69.70],
  ["M9", 112.50, 105.30],
  ["M9", 112.50, 108.90],
  ["M9", 112.50, 112.50],
  ["M9", 112.50, 116.10],
  ["M9", 112.50, 119.70],
  ["M9", 112.50, 155.30],
  ["M9", 112.50, 158.90],
  ["M9", 112.50, 162.50],
  ["M9", 112.50, 166.10],
  ["M9", 112.50, 169.70],
  ["M9", 162.50, 5.30],
  ["M9", 162.50, 8.90],
  ["M9", 162.50, 12.50],
  ["M9", 162.50, 16.10],
  ["M9", 162.50, 19.70],
  ["M9", 162.50, 55.30],
  ["M9", 162.50, 58.90],
  ["M9", 162.50, 62.50],
  ["M9", 162.50, 66.10],
  ["M9", 162.50, 69.70],
  ["M9", 162.50, 105.30],
  ["M9", 162.50, 108.90],
  ["M9", 162.50, 112.50],
  ["M9", 162.50, 116.10],
  ["M9", 162.50, 119.70],
  ["M9", 162.50, 155.30],
  ["M9", 162.50, 158.90],
  ["M9", 162.50, 162.50],
  ["M9", 162.50, 166.10],
  ["M9", 162.50, 169.70],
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
