# Jannu-BPU top level
include = "signoff/bpu.limits.toml"
design = "design.json"

[files]
synth = "build/bpu/synth/bpu.v"
def = "build/bpu/6_final.def"
gds = "build/bpu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_shift.sdc"]

# The bank, hardened once and placed eight times
[[macro]]
name = "bpu_bank"
lef = "build/bpu_bank/views/bpu_bank.lef"
gds = "build/bpu_bank/6_final.gds"
lib = { slow = "build/bpu_bank/views/bpu_bank_ss.lib", typical = "build/bpu_bank/views/bpu_bank_tt.lib", fast = "build/bpu_bank/views/bpu_bank_ff.lib" }

# The droop sensor, a black box whose views the project writes from the specification's figures
[[macro]]
name = "droop_sensor"
lef = "views/droop_sensor.lef"
lib = { slow = "views/droop_sensor_ss.lib", typical = "views/droop_sensor_tt.lib", fast = "views/droop_sensor_ff.lib" }
model = ["views/sim/droop_sensor.v"]

# The SRAMs inside the bank. The kit has typical views only.
[[macro]]
name = "fakeram_256x64"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["views/sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["views/sim/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["views/sim/fakeram_256x128.v"]

# Scan flops and chains are added after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched ahead of the bank chains after the first placement"

# Bumps: 16 um pads, each rail on a 50 um pitch and the rails 25 um apart, a VDD and a VSS pad
# on either side of the sensor. Each pad feeds the M9 strap of its rail under it every 4 um.
[power]
# Bump feed points: written by scripts/power_sources.py from the power grid stage
sources.VDD = [
  ["M9", 36.247, 1.050], ["M9", 36.247, 5.050], ["M9", 36.247, 9.050],
  ["M9", 36.247, 43.050], ["M9", 36.247, 47.050], ["M9", 36.247, 51.050], ["M9", 36.247, 55.050], ["M9", 36.247, 59.050],
  ["M9", 36.247, 93.050], ["M9", 36.247, 97.050], ["M9", 36.247, 101.050], ["M9", 36.247, 105.050], ["M9", 36.247, 109.050],
  ["M9", 36.247, 143.050], ["M9", 36.247, 147.050], ["M9", 36.247, 151.050], ["M9", 36.247, 155.050], ["M9", 36.247, 159.050],
  ["M9", 36.247, 193.050], ["M9", 36.247, 197.050], ["M9", 36.247, 201.050], ["M9", 36.247, 205.050], ["M9", 36.247, 209.050],
  ["M9", 36.247, 243.050], ["M9", 36.247, 247.050], ["M9", 36.247, 251.050], ["M9", 36.247, 255.050], ["M9", 36.247, 259.050],
  ["M9", 36.247, 293.050], ["M9", 36.247, 297.050], ["M9", 36.247, 301.050],
  ["M9", 86.247, 1.050], ["M9", 86.247, 5.050], ["M9", 86.247, 9.050],
  ["M9", 86.247, 43.050], ["M9", 86.247, 47.050], ["M9", 86.247, 51.050], ["M9", 86.247, 55.050], ["M9", 86.247, 59.050],
  ["M9", 86.247, 93.050], ["M9", 86.247, 97.050], ["M9", 86.247, 101.050], ["M9", 86.247, 105.050], ["M9", 86.247, 109.050],
  ["M9", 86.247, 143.050], ["M9", 86.247, 147.050], ["M9", 86.247, 151.050], ["M9", 86.247, 155.050], ["M9", 86.247, 159.050],
  ["M9", 86.247, 193.050], ["M9", 86.247, 197.050], ["M9", 86.247, 201.050], ["M9", 86.247, 205.050], ["M9", 86.247, 209.050],
  ["M9", 86.247, 243.050], ["M9", 86.247, 247.050], ["M9", 86.247, 251.050], ["M9", 86.247, 255.050], ["M9", 86.247, 259.050],
  ["M9", 86.247, 293.050], ["M9", 86.247, 297.050], ["M9", 86.247, 301.050],
  ["M9", 136.247, 1.050], ["M9", 136.247, 5.050], ["M9", 136.247, 9.050],
  ["M9", 136.247, 43.050], ["M9", 136.247, 47.050], ["M9", 136.247, 51.050], ["M9", 136.247, 55.050], ["M9", 136.247, 59.050],
  ["M9", 136.247, 93.050], ["M9", 136.247, 97.050], ["M9", 136.247, 101.050], ["M9", 136.247, 105.050], ["M9", 136.247, 109.050],
  ["M9", 136.247, 143.050], ["M9", 136.247, 147.050], ["M9", 136.247, 151.050], ["M9", 136.247, 155.050], ["M9", 136.247, 159.050],
  ["M9", 136.247, 193.050], ["M9", 136.247, 197.050], ["M9", 136.247, 201.050], ["M9", 136.247, 205.050], ["M9", 136.247, 209.050],
  ["M9", 136.247, 243.050], ["M9", 136.247, 247.050], ["M9", 136.247, 251.050], ["M9", 136.247, 255.050], ["M9", 136.247, 259.050],
  ["M9", 136.247, 293.050], ["M9", 136.247, 297.050], ["M9", 136.247, 301.050],
  ["M9", 186.247, 1.050], ["M9", 186.247, 5.050], ["M9", 186.247, 9.050],
  ["M9", 186.247, 43.050], ["M9", 186.247, 47.050], ["M9", 186.247, 51.050], ["M9", 186.247, 55.050], ["M9", 186.247, 59.050],
  ["M9", 186.247, 93.050], ["M9", 186.247, 97.050], ["M9", 186.247, 101.050], ["M9", 186.247, 105.050], ["M9", 186.247, 109.050],
  ["M9", 186.247, 143.050], ["M9", 186.247, 147.050], ["M9", 186.247, 151.050], ["M9", 186.247, 155.050], ["M9", 186.247, 159.050],
  ["M9", 186.247, 193.050], ["M9", 186.247, 197.050], ["M9", 186.247, 201.050], ["M9", 186.247, 205.050], ["M9", 186.247, 209.050],
  ["M9", 186.247, 243.050], ["M9", 186.247, 247.050], ["M9", 186.247, 251.050], ["M9", 186.247, 255.050], ["M9", 186.247, 259.050],
  ["M9", 186.247, 293.050], ["M9", 186.247, 297.050], ["M9", 186.247, 301.050],
  ["M9", 236.247, 1.050], ["M9", 236.247, 5.050], ["M9", 236.247, 9.050],
  ["M9", 236.247, 43.050], ["M9", 236.247, 47.050], ["M9", 236.247, 51.050], ["M9", 236.247, 55.050], ["M9", 236.247, 59.050],
  ["M9", 236.247, 93.050], ["M9", 236.247, 97.050], ["M9", 236.247, 101.050], ["M9", 236.247, 105.050], ["M9", 236.247, 109.050],
  ["M9", 236.247, 143.050], ["M9", 236.247, 147.050], ["M9", 236.247, 151.050], ["M9", 236.247, 155.050], ["M9", 236.247, 159.050],
  ["M9", 236.247, 193.050], ["M9", 236.247, 197.050], ["M9", 236.247, 201.050], ["M9", 236.247, 205.050], ["M9", 236.247, 209.050],
  ["M9", 236.247, 243.050], ["M9", 236.247, 247.050], ["M9", 236.247, 251.050], ["M9", 236.247, 255.050], ["M9", 236.247, 259.050],
  ["M9", 236.247, 293.050], ["M9", 236.247, 297.050], ["M9", 236.247, 301.050],
  ["M9", 286.247, 1.050], ["M9", 286.247, 5.050], ["M9", 286.247, 9.050],
  ["M9", 286.247, 43.050], ["M9", 286.247, 47.050], ["M9", 286.247, 51.050], ["M9", 286.247, 55.050], ["M9", 286.247, 59.050],
  ["M9", 286.247, 93.050], ["M9", 286.247, 97.050], ["M9", 286.247, 101.050], ["M9", 286.247, 105.050], ["M9", 286.247, 109.050],
  ["M9", 286.247, 143.050], ["M9", 286.247, 147.050], ["M9", 286.247, 151.050], ["M9", 286.247, 155.050], ["M9", 286.247, 159.050],
  ["M9", 286.247, 193.050], ["M9", 286.247, 197.050], ["M9", 286.247, 201.050], ["M9", 286.247, 205.050], ["M9", 286.247, 209.050],
  ["M9", 286.247, 243.050], ["M9", 286.247, 247.050], ["M9", 286.247, 251.050], ["M9", 286.247, 255.050], ["M9", 286.247, 259.050],
  ["M9", 286.247, 293.050], ["M9", 286.247, 297.050], ["M9", 286.247, 301.050],
  ["M9", 336.247, 1.050], ["M9", 336.247, 5.050], ["M9", 336.247, 9.050],
  ["M9", 336.247, 43.050], ["M9", 336.247, 47.050], ["M9", 336.247, 51.050], ["M9", 336.247, 55.050], ["M9", 336.247, 59.050],
  ["M9", 336.247, 93.050], ["M9", 336.247, 97.050], ["M9", 336.247, 101.050], ["M9", 336.247, 105.050], ["M9", 336.247, 109.050],
  ["M9", 336.247, 143.050], ["M9", 336.247, 147.050], ["M9", 336.247, 151.050], ["M9", 336.247, 155.050], ["M9", 336.247, 159.050],
  ["M9", 336.247, 193.050], ["M9", 336.247, 197.050], ["M9", 336.247, 201.050], ["M9", 336.247, 205.050], ["M9", 336.247, 209.050],
  ["M9", 336.247, 243.050], ["M9", 336.247, 247.050], ["M9", 336.247, 251.050], ["M9", 336.247, 255.050], ["M9", 336.247, 259.050],
  ["M9", 336.247, 293.050], ["M9", 336.247, 297.050], ["M9", 336.247, 301.050],
  ["M9", 386.247, 1.050], ["M9", 386.247, 5.050], ["M9", 386.247, 9.050],
  ["M9", 386.247, 43.050], ["M9", 386.247, 47.050], ["M9", 386.247, 51.050], ["M9", 386.247, 55.050], ["M9", 386.247, 59.050],
  ["M9", 386.247, 93.050], ["M9", 386.247, 97.050], ["M9", 386.247, 101.050], ["M9", 386.247, 105.050], ["M9", 386.247, 109.050],
  ["M9", 386.247, 143.050], ["M9", 386.247, 147.050], ["M9", 386.247, 151.050], ["M9", 386.247, 155.050], ["M9", 386.247, 159.050],
  ["M9", 386.247, 193.050], ["M9", 386.247, 197.050], ["M9", 386.247, 201.050], ["M9", 386.247, 205.050], ["M9", 386.247, 209.050],
  ["M9", 386.247, 243.050], ["M9", 386.247, 247.050], ["M9", 386.247, 251.050], ["M9", 386.247, 255.050], ["M9", 386.247, 259.050],
  ["M9", 386.247, 293.050], ["M9", 386.247, 297.050], ["M9", 386.247, 301.050],
  ["M9", 436.247, 1.050], ["M9", 436.247, 5.050], ["M9", 436.247, 9.050],
  ["M9", 436.247, 43.050], ["M9", 436.247, 47.050], ["M9", 436.247, 51.050], ["M9", 436.247, 55.050], ["M9", 436.247, 59.050],
  ["M9", 436.247, 93.050], ["M9", 436.247, 97.050], ["M9", 436.247, 101.050], ["M9", 436.247, 105.050], ["M9", 436.247, 109.050],
  ["M9", 436.247, 143.050], ["M9", 436.247, 147.050], ["M9", 436.247, 151.050], ["M9", 436.247, 155.050], ["M9", 436.247, 159.050],
  ["M9", 436.247, 193.050], ["M9", 436.247, 197.050], ["M9", 436.247, 201.050], ["M9", 436.247, 205.050], ["M9", 436.247, 209.050],
  ["M9", 436.247, 243.050], ["M9", 436.247, 247.050], ["M9", 436.247, 251.050], ["M9", 436.247, 255.050], ["M9", 436.247, 259.050],
  ["M9", 436.247, 293.050], ["M9", 436.247, 297.050], ["M9", 436.247, 301.050],
  ["M9", 486.247, 1.050], ["M9", 486.247, 5.050], ["M9", 486.247, 9.050],
  ["M9", 486.247, 43.050], ["M9", 486.247, 47.050], ["M9", 486.247, 51.050], ["M9", 486.247, 55.050], ["M9", 486.247, 59.050],
  ["M9", 486.247, 93.050], ["M9", 486.247, 97.050], ["M9", 486.247, 101.050], ["M9", 486.247, 105.050], ["M9", 486.247, 109.050],
  ["M9", 486.247, 143.050], ["M9", 486.247, 147.050], ["M9", 486.247, 151.050], ["M9", 486.247, 155.050], ["M9", 486.247, 159.050],
  ["M9", 486.247, 193.050], ["M9", 486.247, 197.050], ["M9", 486.247, 201.050], ["M9", 486.247, 205.050], ["M9", 486.247, 209.050],
  ["M9", 486.247, 243.050], ["M9", 486.247, 247.050], ["M9", 486.247, 251.050], ["M9", 486.247, 255.050], ["M9", 486.247, 259.050],
  ["M9", 486.247, 293.050], ["M9", 486.247, 297.050], ["M9", 486.247, 301.050],
  ["M9", 536.247, 1.050], ["M9", 536.247, 5.050], ["M9", 536.247, 9.050],
  ["M9", 536.247, 43.050], ["M9", 536.247, 47.050], ["M9", 536.247, 51.050], ["M9", 536.247, 55.050], ["M9", 536.247, 59.050],
  ["M9", 536.247, 93.050], ["M9", 536.247, 97.050], ["M9", 536.247, 101.050], ["M9", 536.247, 105.050], ["M9", 536.247, 109.050],
  ["M9", 536.247, 143.050], ["M9", 536.247, 147.050], ["M9", 536.247, 151.050], ["M9", 536.247, 155.050], ["M9", 536.247, 159.050],
  ["M9", 536.247, 193.050], ["M9", 536.247, 197.050], ["M9", 536.247, 201.050], ["M9", 536.247, 205.050], ["M9", 536.247, 209.050],
  ["M9", 536.247, 243.050], ["M9", 536.247, 247.050], ["M9", 536.247, 251.050], ["M9", 536.247, 255.050], ["M9", 536.247, 259.050],
  ["M9", 536.247, 293.050], ["M9", 536.247, 297.050], ["M9", 536.247, 301.050],
  ["M9", 586.247, 1.050], ["M9", 586.247, 5.050], ["M9", 586.247, 9.050],
  ["M9", 586.247, 43.050], ["M9", 586.247, 47.050], ["M9", 586.247, 51.050], ["M9", 586.247, 55.050], ["M9", 586.247, 59.050],
  ["M9", 586.247, 93.050], ["M9", 586.247, 97.050], ["M9", 586.247, 101.050], ["M9", 586.247, 105.050], ["M9", 586.247, 109.050],
  ["M9", 586.247, 143.050], ["M9", 586.247, 147.050], ["M9", 586.247, 151.050], ["M9", 586.247, 155.050], ["M9", 586.247, 159.050],
  ["M9", 586.247, 193.050], ["M9", 586.247, 197.050], ["M9", 586.247, 201.050], ["M9", 586.247, 205.050], ["M9", 586.247, 209.050],
  ["M9", 586.247, 243.050], ["M9", 586.247, 247.050], ["M9", 586.247, 251.050], ["M9", 586.247, 255.050], ["M9", 586.247, 259.050],
  ["M9", 586.247, 293.050], ["M9", 586.247, 297.050], ["M9", 586.247, 301.050],
]
sources.VSS = [
  ["M9", 17.497, 1.050], ["M9", 17.497, 5.050], ["M9", 17.497, 9.050],
  ["M9", 17.497, 43.050], ["M9", 17.497, 47.050], ["M9", 17.497, 51.050], ["M9", 17.497, 55.050], ["M9", 17.497, 59.050],
  ["M9", 17.497, 93.050], ["M9", 17.497, 97.050], ["M9", 17.497, 101.050], ["M9", 17.497, 105.050], ["M9", 17.497, 109.050],
  ["M9", 17.497, 143.050], ["M9", 17.497, 147.050], ["M9", 17.497, 151.050], ["M9", 17.497, 155.050], ["M9", 17.497, 159.050],
  ["M9", 17.497, 193.050], ["M9", 17.497, 197.050], ["M9", 17.497, 201.050], ["M9", 17.497, 205.050], ["M9", 17.497, 209.050],
  ["M9", 17.497, 243.050], ["M9", 17.497, 247.050], ["M9", 17.497, 251.050], ["M9", 17.497, 255.050], ["M9", 17.497, 259.050],
  ["M9", 17.497, 293.050], ["M9", 17.497, 297.050], ["M9", 17.497, 301.050],
  ["M9", 67.497, 1.050], ["M9", 67.497, 5.050], ["M9", 67.497, 9.050],
  ["M9", 67.497, 43.050], ["M9", 67.497, 47.050], ["M9", 67.497, 51.050], ["M9", 67.497, 55.050], ["M9", 67.497, 59.050],
  ["M9", 67.497, 93.050], ["M9", 67.497, 97.050], ["M9", 67.497, 101.050], ["M9", 67.497, 105.050], ["M9", 67.497, 109.050],
  ["M9", 67.497, 143.050], ["M9", 67.497, 147.050], ["M9", 67.497, 151.050], ["M9", 67.497, 155.050], ["M9", 67.497, 159.050],
  ["M9", 67.497, 193.050], ["M9", 67.497, 197.050], ["M9", 67.497, 201.050], ["M9", 67.497, 205.050], ["M9", 67.497, 209.050],
  ["M9", 67.497, 243.050], ["M9", 67.497, 247.050], ["M9", 67.497, 251.050], ["M9", 67.497, 255.050], ["M9", 67.497, 259.050],
  ["M9", 67.497, 293.050], ["M9", 67.497, 297.050], ["M9", 67.497, 301.050],
  ["M9", 117.497, 1.050], ["M9", 117.497, 5.050], ["M9", 117.497, 9.050],
  ["M9", 117.497, 43.050], ["M9", 117.497, 47.050], ["M9", 117.497, 51.050], ["M9", 117.497, 55.050], ["M9", 117.497, 59.050],
  ["M9", 117.497, 93.050], ["M9", 117.497, 97.050], ["M9", 117.497, 101.050], ["M9", 117.497, 105.050], ["M9", 117.497, 109.050],
  ["M9", 117.497, 143.050], ["M9", 117.497, 147.050], ["M9", 117.497, 151.050], ["M9", 117.497, 155.050], ["M9", 117.497, 159.050],
  ["M9", 117.497, 193.050], ["M9", 117.497, 197.050], ["M9", 117.497, 201.050], ["M9", 117.497, 205.050], ["M9", 117.497, 209.050],
  ["M9", 117.497, 243.050], ["M9", 117.497, 247.050], ["M9", 117.497, 251.050], ["M9", 117.497, 255.050], ["M9", 117.497, 259.050],
  ["M9", 117.497, 293.050], ["M9", 117.497, 297.050], ["M9", 117.497, 301.050],
  ["M9", 167.497, 1.050], ["M9", 167.497, 5.050], ["M9", 167.497, 9.050],
  ["M9", 167.497, 43.050], ["M9", 167.497, 47.050], ["M9", 167.497, 51.050], ["M9", 167.497, 55.050], ["M9", 167.497, 59.050],
  ["M9", 167.497, 93.050], ["M9", 167.497, 97.050], ["M9", 167.497, 101.050], ["M9", 167.497, 105.050], ["M9", 167.497, 109.050],
  ["M9", 167.497, 143.050], ["M9", 167.497, 147.050], ["M9", 167.497, 151.050], ["M9", 167.497, 155.050], ["M9", 167.497, 159.050],
  ["M9", 167.497, 193.050], ["M9", 167.497, 197.050], ["M9", 167.497, 201.050], ["M9", 167.497, 205.050], ["M9", 167.497, 209.050],
  ["M9", 167.497, 243.050], ["M9", 167.497, 247.050], ["M9", 167.497, 251.050], ["M9", 167.497, 255.050], ["M9", 167.497, 259.050],
  ["M9", 167.497, 293.050], ["M9", 167.497, 297.050], ["M9", 167.497, 301.050],
  ["M9", 217.497, 1.050], ["M9", 217.497, 5.050], ["M9", 217.497, 9.050],
  ["M9", 217.497, 43.050], ["M9", 217.497, 47.050], ["M9", 217.497, 51.050], ["M9", 217.497, 55.050], ["M9", 217.497, 59.050],
  ["M9", 217.497, 93.050], ["M9", 217.497, 97.050], ["M9", 217.497, 101.050], ["M9", 217.497, 105.050], ["M9", 217.497, 109.050],
  ["M9", 217.497, 143.050], ["M9", 217.497, 147.050], ["M9", 217.497, 151.050], ["M9", 217.497, 155.050], ["M9", 217.497, 159.050],
  ["M9", 217.497, 193.050], ["M9", 217.497, 197.050], ["M9", 217.497, 201.050], ["M9", 217.497, 205.050], ["M9", 217.497, 209.050],
  ["M9", 217.497, 243.050], ["M9", 217.497, 247.050], ["M9", 217.497, 251.050], ["M9", 217.497, 255.050], ["M9", 217.497, 259.050],
  ["M9", 217.497, 293.050], ["M9", 217.497, 297.050], ["M9", 217.497, 301.050],
  ["M9", 267.497, 1.050], ["M9", 267.497, 5.050], ["M9", 267.497, 9.050],
  ["M9", 267.497, 43.050], ["M9", 267.497, 47.050], ["M9", 267.497, 51.050], ["M9", 267.497, 55.050], ["M9", 267.497, 59.050],
  ["M9", 267.497, 93.050], ["M9", 267.497, 97.050], ["M9", 267.497, 101.050], ["M9", 267.497, 105.050], ["M9", 267.497, 109.050],
  ["M9", 267.497, 143.050], ["M9", 267.497, 147.050], ["M9", 267.497, 151.050], ["M9", 267.497, 155.050], ["M9", 267.497, 159.050],
  ["M9", 267.497, 193.050], ["M9", 267.497, 197.050], ["M9", 267.497, 201.050], ["M9", 267.497, 205.050], ["M9", 267.497, 209.050],
  ["M9", 267.497, 243.050], ["M9", 267.497, 247.050], ["M9", 267.497, 251.050], ["M9", 267.497, 255.050], ["M9", 267.497, 259.050],
  ["M9", 267.497, 293.050], ["M9", 267.497, 297.050], ["M9", 267.497, 301.050],
  ["M9", 317.497, 1.050], ["M9", 317.497, 5.050], ["M9", 317.497, 9.050],
  ["M9", 317.497, 43.050], ["M9", 317.497, 47.050], ["M9", 317.497, 51.050], ["M9", 317.497, 55.050], ["M9", 317.497, 59.050],
  ["M9", 317.497, 93.050], ["M9", 317.497, 97.050], ["M9", 317.497, 101.050], ["M9", 317.497, 105.050], ["M9", 317.497, 109.050],
  ["M9", 317.497, 143.050], ["M9", 317.497, 147.050], ["M9", 317.497, 151.050], ["M9", 317.497, 155.050], ["M9", 317.497, 159.050],
  ["M9", 317.497, 193.050], ["M9", 317.497, 197.050], ["M9", 317.497, 201.050], ["M9", 317.497, 205.050], ["M9", 317.497, 209.050],
  ["M9", 317.497, 243.050], ["M9", 317.497, 247.050], ["M9", 317.497, 251.050], ["M9", 317.497, 255.050], ["M9", 317.497, 259.050],
  ["M9", 317.497, 293.050], ["M9", 317.497, 297.050], ["M9", 317.497, 301.050],
  ["M9", 367.497, 1.050], ["M9", 367.497, 5.050], ["M9", 367.497, 9.050],
  ["M9", 367.497, 43.050], ["M9", 367.497, 47.050], ["M9", 367.497, 51.050], ["M9", 367.497, 55.050], ["M9", 367.497, 59.050],
  ["M9", 367.497, 93.050], ["M9", 367.497, 97.050], ["M9", 367.497, 101.050], ["M9", 367.497, 105.050], ["M9", 367.497, 109.050],
  ["M9", 367.497, 143.050], ["M9", 367.497, 147.050], ["M9", 367.497, 151.050], ["M9", 367.497, 155.050], ["M9", 367.497, 159.050],
  ["M9", 367.497, 193.050], ["M9", 367.497, 197.050], ["M9", 367.497, 201.050], ["M9", 367.497, 205.050], ["M9", 367.497, 209.050],
  ["M9", 367.497, 243.050], ["M9", 367.497, 247.050], ["M9", 367.497, 251.050], ["M9", 367.497, 255.050], ["M9", 367.497, 259.050],
  ["M9", 367.497, 293.050], ["M9", 367.497, 297.050], ["M9", 367.497, 301.050],
  ["M9", 417.497, 1.050], ["M9", 417.497, 5.050], ["M9", 417.497, 9.050],
  ["M9", 417.497, 43.050], ["M9", 417.497, 47.050], ["M9", 417.497, 51.050], ["M9", 417.497, 55.050], ["M9", 417.497, 59.050],
  ["M9", 417.497, 93.050], ["M9", 417.497, 97.050], ["M9", 417.497, 101.050], ["M9", 417.497, 105.050], ["M9", 417.497, 109.050],
  ["M9", 417.497, 143.050], ["M9", 417.497, 147.050], ["M9", 417.497, 151.050], ["M9", 417.497, 155.050], ["M9", 417.497, 159.050],
  ["M9", 417.497, 193.050], ["M9", 417.497, 197.050], ["M9", 417.497, 201.050], ["M9", 417.497, 205.050], ["M9", 417.497, 209.050],
  ["M9", 417.497, 243.050], ["M9", 417.497, 247.050], ["M9", 417.497, 251.050], ["M9", 417.497, 255.050], ["M9", 417.497, 259.050],
  ["M9", 417.497, 293.050], ["M9", 417.497, 297.050], ["M9", 417.497, 301.050],
  ["M9", 467.497, 1.050], ["M9", 467.497, 5.050], ["M9", 467.497, 9.050],
  ["M9", 467.497, 43.050], ["M9", 467.497, 47.050], ["M9", 467.497, 51.050], ["M9", 467.497, 55.050], ["M9", 467.497, 59.050],
  ["M9", 467.497, 93.050], ["M9", 467.497, 97.050], ["M9", 467.497, 101.050], ["M9", 467.497, 105.050], ["M9", 467.497, 109.050],
  ["M9", 467.497, 143.050], ["M9", 467.497, 147.050], ["M9", 467.497, 151.050], ["M9", 467.497, 155.050], ["M9", 467.497, 159.050],
  ["M9", 467.497, 193.050], ["M9", 467.497, 197.050], ["M9", 467.497, 201.050], ["M9", 467.497, 205.050], ["M9", 467.497, 209.050],
  ["M9", 467.497, 243.050], ["M9", 467.497, 247.050], ["M9", 467.497, 251.050], ["M9", 467.497, 255.050], ["M9", 467.497, 259.050],
  ["M9", 467.497, 293.050], ["M9", 467.497, 297.050], ["M9", 467.497, 301.050],
  ["M9", 517.497, 1.050], ["M9", 517.497, 5.050], ["M9", 517.497, 9.050],
  ["M9", 517.497, 43.050], ["M9", 517.497, 47.050], ["M9", 517.497, 51.050], ["M9", 517.497, 55.050], ["M9", 517.497, 59.050],
  ["M9", 517.497, 93.050], ["M9", 517.497, 97.050], ["M9", 517.497, 101.050], ["M9", 517.497, 105.050], ["M9", 517.497, 109.050],
  ["M9", 517.497, 143.050], ["M9", 517.497, 147.050], ["M9", 517.497, 151.050], ["M9", 517.497, 155.050], ["M9", 517.497, 159.050],
  ["M9", 517.497, 193.050], ["M9", 517.497, 197.050], ["M9", 517.497, 201.050], ["M9", 517.497, 205.050], ["M9", 517.497, 209.050],
  ["M9", 517.497, 243.050], ["M9", 517.497, 247.050], ["M9", 517.497, 251.050], ["M9", 517.497, 255.050], ["M9", 517.497, 259.050],
  ["M9", 517.497, 293.050], ["M9", 517.497, 297.050], ["M9", 517.497, 301.050],
  ["M9", 567.497, 1.050], ["M9", 567.497, 5.050], ["M9", 567.497, 9.050],
  ["M9", 567.497, 43.050], ["M9", 567.497, 47.050], ["M9", 567.497, 51.050], ["M9", 567.497, 55.050], ["M9", 567.497, 59.050],
  ["M9", 567.497, 93.050], ["M9", 567.497, 97.050], ["M9", 567.497, 101.050], ["M9", 567.497, 105.050], ["M9", 567.497, 109.050],
  ["M9", 567.497, 143.050], ["M9", 567.497, 147.050], ["M9", 567.497, 151.050], ["M9", 567.497, 155.050], ["M9", 567.497, 159.050],
  ["M9", 567.497, 193.050], ["M9", 567.497, 197.050], ["M9", 567.497, 201.050], ["M9", 567.497, 205.050], ["M9", 567.497, 209.050],
  ["M9", 567.497, 243.050], ["M9", 567.497, 247.050], ["M9", 567.497, 251.050], ["M9", 567.497, 255.050], ["M9", 567.497, 259.050],
  ["M9", 567.497, 293.050], ["M9", 567.497, 297.050], ["M9", 567.497, 301.050],
]
# End of the bump feed points
