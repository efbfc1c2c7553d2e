include = "signoff/lampanga_imd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/lampanga_imd.v"
def = "build/flow/final/lampanga_imd.def"
gds = "build/flow/final/lampanga_imd.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "sram2clk_128x64"
lef = "views/sram2clk_128x64.lef"
lib = { typical = "views/sram2clk_128x64.lib" }
model = ["views/sram2clk_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the 32 chains are stitched after global placement"

[sim]
models = ["models/ICGx1_ASAP7_75t_R.v"]

# Scan ports carry no budget in the specification; these bind them in both modes.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The top feeds the supplies through bumps over the M9 straps (specification, Power feed); the points follow the
# final layout's straps, and 'make power-sources' (scripts/power_sources.py) writes the two sources lines.
[power]
sources.VDD = [["M9", 12.500, 16.660], ["M9", 12.500, 11.260], ["M9", 12.500, 5.860], ["M9", 62.500, 16.660], ["M9", 62.500, 11.260], ["M9", 62.500, 5.860], ["M9", 112.500, 16.660], ["M9", 112.500, 11.260], ["M9", 112.500, 5.860], ["M9", 162.500, 16.660], ["M9", 162.500, 11.260], ["M9", 162.500, 5.860], ["M9", 212.500, 16.660], ["M9", 212.500, 11.260], ["M9", 212.500, 5.860], ["M9", 262.500, 16.660], ["M9", 262.500, 11.260], ["M9", 262.500, 5.860], ["M9", 12.500, 65.260], ["M9", 12.500, 59.860], ["M9", 62.500, 65.260], ["M9", 62.500, 59.860], ["M9", 112.500, 65.260], ["M9", 112.500, 59.860], ["M9", 162.500, 65.260], ["M9", 162.500, 59.860], ["M9", 212.500, 65.260], ["M9", 212.500, 59.860], ["M9", 262.500, 65.260], ["M9", 262.500, 59.860], ["M9", 12.500, 119.260], ["M9", 12.500, 113.860], ["M9", 12.500, 108.460], ["M9", 62.500, 119.260], ["M9", 62.500, 113.860], ["M9", 62.500, 108.460], ["M9", 112.500, 119.260], ["M9", 112.500, 113.860], ["M9", 112.500, 108.460], ["M9", 162.500, 119.260], ["M9", 162.500, 113.860], ["M9", 162.500, 108.460], ["M9", 212.500, 119.260], ["M9", 212.500, 113.860], ["M9", 212.500, 108.460], ["M9", 262.500, 119.260], ["M9", 262.500, 113.860], ["M9", 262.500, 108.460], ["M9", 12.500, 167.860], ["M9", 12.500, 162.460], ["M9", 12.500, 157.060], ["M9", 62.500, 167.860], ["M9", 62.500, 162.460], ["M9", 62.500, 157.060], ["M9", 112.500, 167.860], ["M9", 112.500, 162.460], ["M9", 112.500, 157.060], ["M9", 162.500, 167.860], ["M9", 162.500, 162.460], ["M9", 162.500, 157.060], ["M9", 212.500, 167.860], ["M9", 212.500, 162.460], ["M9", 212.500, 157.060], ["M9", 262.500, 167.860], ["M9", 262.500, 162.460], ["M9", 262.500, 157.060]]
sources.VSS = [["M9", 37.500, 40.960], ["M9", 37.500, 35.560], ["M9", 37.500, 30.160], ["M9", 87.500, 40.960], ["M9", 87.500, 35.560], ["M9", 87.500, 30.160], ["M9", 137.500, 40.960], ["M9", 137.500, 35.560], ["M9", 137.500, 30.160], ["M9", 187.500, 40.960], ["M9", 187.500, 35.560], ["M9", 187.500, 30.160], ["M9", 237.500, 40.960], ["M9", 237.500, 35.560], ["M9", 237.500, 30.160], ["M9", 37.500, 94.960], ["M9", 37.500, 89.560], ["M9", 37.500, 84.160], ["M9", 87.500, 94.960], ["M9", 87.500, 89.560], ["M9", 87.500, 84.160], ["M9", 137.500, 94.960], ["M9", 137.500, 89.560], ["M9", 137.500, 84.160], ["M9", 187.500, 94.960], ["M9", 187.500, 89.560], ["M9", 187.500, 84.160], ["M9", 237.500, 94.960], ["M9", 237.500, 89.560], ["M9", 237.500, 84.160], ["M9", 37.500, 143.560], ["M9", 37.500, 138.160], ["M9", 37.500, 132.760], ["M9", 87.500, 143.560], ["M9", 87.500, 138.160], ["M9", 87.500, 132.760], ["M9", 137.500, 143.560], ["M9", 137.500, 138.160], ["M9", 137.500, 132.760], ["M9", 187.500, 143.560], ["M9", 187.500, 138.160], ["M9", 187.500, 132.760], ["M9", 237.500, 143.560], ["M9", 237.500, 138.160], ["M9", 237.500, 132.760]]

# Clock-domain crossings
# The original ping-pong hands banks over by toggles, and the two reset halves by a status and echo pair, each
# through a two-flop synchroniser in the receiving domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_orig.u_core.free_toggle", "u_orig.u_core_reset.echo", "u_orig.u_core_reset.status", "u_orig.u_fabric.full_toggle", "u_orig.u_fabric_reset.echo", "u_orig.u_fabric_reset.status"]
reason = "bank release and fill toggles, and the reset status and echo of each domain, are single bits synchronised by two flops"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.first_stage"]
reason = "core_rst_n is asserted asynchronously and released through its own synchroniser"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset.u_sync.first_stage", "u_tag_reset.u_sync.first_stage"]
reason = "fabric_rst_n is asserted asynchronously and released through its own synchroniser, and sampled by a second one in core_clk that tells the CTU tag count when both pins are low"

[[crossing]]
scheme = "qualified"
from = ["u_orig.u_fabric.bank_cfg"]
reason = "a bank's configuration is written before its full toggle flips and read by the core only once the synchronised toggle shows the bank full"

# Structure of the final netlist
[[allow]]
what = "constant_output"
names = ["rank_data[21]", "rank_data[22]", "rank_data[23]", "rank_data[24]", "rank_data[53]", "rank_data[54]", "rank_data[55]", "rank_data[56]", "rank_data[85]", "rank_data[86]", "rank_data[87]", "rank_data[88]"]
reason = "a cost is below 2^21 (microarchitecture, Cost lane), so bits 21 to 24 of each 25-bit cost field are always 0"

[[allow]]
what = "unread_input"
names = ["recon_data[0]", "recon_data[1]", "recon_data[2]", "recon_data[3]", "recon_data[4]", "recon_data[5]", "recon_data[6]", "recon_data[7]", "recon_data[8]", "recon_data[9]", "recon_data[10]", "recon_data[11]", "recon_data[12]", "recon_data[13]", "recon_data[14]", "recon_data[15]", "recon_data[16]", "recon_data[17]", "recon_data[18]", "recon_data[19]", "recon_data[20]", "recon_data[21]", "recon_data[22]", "recon_data[23]", "recon_data[24]", "recon_data[25]", "recon_data[26]", "recon_data[27]", "recon_data[28]", "recon_data[29]", "recon_data[40]", "recon_data[41]", "recon_data[42]", "recon_data[43]", "recon_data[44]", "recon_data[45]", "recon_data[46]", "recon_data[47]", "recon_data[48]", "recon_data[49]", "recon_data[50]", "recon_data[51]", "recon_data[52]", "recon_data[53]", "recon_data[54]", "recon_data[55]", "recon_data[56]", "recon_data[57]", "recon_data[58]", "recon_data[59]", "recon_data[60]", "recon_data[61]", "recon_data[62]", "recon_data[63]", "recon_data[64]", "recon_data[65]", "recon_data[66]", "recon_data[67]", "recon_data[68]", "recon_data[69]", "recon_data[80]", "recon_data[81]", "recon_data[82]", "recon_data[83]", "recon_data[84]", "recon_data[85]", "recon_data[86]", "recon_data[87]", "recon_data[88]", "recon_data[89]", "recon_data[90]", "recon_data[91]", "recon_data[92]", "recon_data[93]", "recon_data[94]", "recon_data[95]", "recon_data[96]", "recon_data[97]", "recon_data[98]", "recon_data[99]", "recon_data[100]", "recon_data[101]", "recon_data[102]", "recon_data[103]", "recon_data[104]", "recon_data[105]", "recon_data[106]", "recon_data[107]", "recon_data[108]", "recon_data[109]"]
reason = "only the right column and the bottom row of a returned 4x4 tile are stored, since later blocks read only those samples as neighbours"

[[allow]]
what = "unread_input"
names = ["recon_info[25]", "recon_info[26]", "s_axis_tlast"]
reason = "the finalist rank of a returned block is not needed, only its mode, and the interface leaves tlast unchecked, as a CTU always ends at its 256th tile"
