# Jannu-BPU top level, release 1.1: the functional ECO on release 1.0's routed top
include = "signoff/bpu.limits.toml"
design = "eco/design.json"

[vars]
bank_views = "build/bpu_bank/views"
bank_gds = "build/bpu_bank/6_final.gds"

[files]
synth = "build/eco/synth/bpu.v"
def = "build/bpu_eco/8_final.def"
gds = "build/bpu_eco/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bpu_shift.sdc"]

# The bank, hardened once and placed eight times. A run can name another folder of its
# views with -D bank_views=FOLDER and another GDS with -D bank_gds=FILE.
[[macro]]
name = "bpu_bank"
lef = "$bank_views/bpu_bank.lef"
gds = "$bank_gds"
lib = { slow = "$bank_views/bpu_bank_ss.lib", typical = "$bank_views/bpu_bank_tt.lib", fast = "$bank_views/bpu_bank_ff.lib" }

# The droop sensor, a black box whose views the project writes from the specification's figures
[[macro]]
name = "droop_sensor"
lef = "views/droop_sensor.lef"
lib = { slow = "views/droop_sensor_ss.lib", typical = "views/droop_sensor_tt.lib", fast = "views/droop_sensor_ff.lib" }
model = ["views/sim/droop_sensor.v"]

# The sensor's views, written anew by make fresh-sensor-views
[[rebuilt]]
committed = "views/droop_sensor.lef"
built = "build/sensor-views/droop_sensor.lef"

[[rebuilt]]
committed = "views/droop_sensor_*.lib"
built = "build/sensor-views/droop_sensor_*.lib"

[[rebuilt]]
committed = "views/sim/droop_sensor.v"
built = "build/sensor-views/sim/droop_sensor.v"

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

# Every writable register field lies in bits 3:0 of byte 0, so only those data bits and
# strobe bit 0 are read
[[allow]]
what = "unread_input"
names = ["axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]",
         "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]",
         "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]",
         "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]",
         "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]",
         "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the specification's registers have every writable field in bits 3:0, and only strobe bit 0 matters"

# Scan flops and chains are added after the floorplan. The chains now reach each bank's
# scan inputs through the top's flops, which the bank ignores while scan_en is low.
[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched ahead of the bank chains after the first placement"

# The top bench again with its clock gate probe, which the gate-level runs leave out
[[extra_bench]]
top = "bpu_tb"
files = ["build/eco/src/tb/bpu_tb.sv"]
defines = ["BPU_TB_CLOCK_PROBE"]
timescale = "1ns/1ps"
plusargs = ["+test=core_reset"]

# Bumps: 16 um pads, each rail on a 50 um pitch and the rails 25 um apart, a VDD and a VSS pad
# on either side of the sensor. Each pad feeds the M9 strap of its rail under it every 4 um.
[power]
# Bump feed points: written by scripts/power_sources.py from the power grid stage
sources.VDD = [
  ["M9", 39.307, 39.000], ["M9", 39.307, 43.000], ["M9", 39.307, 47.000], ["M9", 39.307, 51.000], ["M9", 39.307, 55.000], ["M9", 33.057, 39.000], ["M9", 33.057, 43.000], ["M9", 33.057, 47.000], ["M9", 33.057, 51.000], ["M9", 33.057, 55.000], ["M9", 26.807, 39.000], ["M9", 26.807, 43.000], ["M9", 26.807, 47.000], ["M9", 26.807, 51.000], ["M9", 26.807, 55.000],
  ["M9", 39.307, 89.000], ["M9", 39.307, 93.000], ["M9", 39.307, 97.000], ["M9", 39.307, 101.000], ["M9", 39.307, 105.000], ["M9", 33.057, 89.000], ["M9", 33.057, 93.000], ["M9", 33.057, 97.000], ["M9", 33.057, 101.000], ["M9", 33.057, 105.000], ["M9", 26.807, 89.000], ["M9", 26.807, 93.000], ["M9", 26.807, 97.000], ["M9", 26.807, 101.000], ["M9", 26.807, 105.000],
  ["M9", 39.307, 139.000], ["M9", 39.307, 143.000], ["M9", 39.307, 147.000], ["M9", 39.307, 151.000], ["M9", 39.307, 155.000], ["M9", 33.057, 139.000], ["M9", 33.057, 143.000], ["M9", 33.057, 147.000], ["M9", 33.057, 151.000], ["M9", 33.057, 155.000], ["M9", 26.807, 139.000], ["M9", 26.807, 143.000], ["M9", 26.807, 147.000], ["M9", 26.807, 151.000], ["M9", 26.807, 155.000],
  ["M9", 39.307, 189.000], ["M9", 39.307, 193.000], ["M9", 39.307, 197.000], ["M9", 39.307, 201.000], ["M9", 39.307, 205.000], ["M9", 33.057, 189.000], ["M9", 33.057, 193.000], ["M9", 33.057, 197.000], ["M9", 33.057, 201.000], ["M9", 33.057, 205.000], ["M9", 26.807, 189.000], ["M9", 26.807, 193.000], ["M9", 26.807, 197.000], ["M9", 26.807, 201.000], ["M9", 26.807, 205.000],
  ["M9", 39.307, 239.000], ["M9", 39.307, 243.000], ["M9", 39.307, 247.000], ["M9", 39.307, 251.000], ["M9", 39.307, 255.000], ["M9", 33.057, 239.000], ["M9", 33.057, 243.000], ["M9", 33.057, 247.000], ["M9", 33.057, 251.000], ["M9", 33.057, 255.000], ["M9", 26.807, 239.000], ["M9", 26.807, 243.000], ["M9", 26.807, 247.000], ["M9", 26.807, 251.000], ["M9", 26.807, 255.000],
  ["M9", 89.307, 39.000], ["M9", 89.307, 43.000], ["M9", 89.307, 47.000], ["M9", 89.307, 51.000], ["M9", 89.307, 55.000], ["M9", 83.057, 39.000], ["M9", 83.057, 43.000], ["M9", 83.057, 47.000], ["M9", 83.057, 51.000], ["M9", 83.057, 55.000], ["M9", 76.807, 39.000], ["M9", 76.807, 43.000], ["M9", 76.807, 47.000], ["M9", 76.807, 51.000], ["M9", 76.807, 55.000],
  ["M9", 89.307, 89.000], ["M9", 89.307, 93.000], ["M9", 89.307, 97.000], ["M9", 89.307, 101.000], ["M9", 89.307, 105.000], ["M9", 83.057, 89.000], ["M9", 83.057, 93.000], ["M9", 83.057, 97.000], ["M9", 83.057, 101.000], ["M9", 83.057, 105.000], ["M9", 76.807, 89.000], ["M9", 76.807, 93.000], ["M9", 76.807, 97.000], ["M9", 76.807, 101.000], ["M9", 76.807, 105.000],
  ["M9", 89.307, 139.000], ["M9", 89.307, 143.000], ["M9", 89.307, 147.000], ["M9", 89.307, 151.000], ["M9", 89.307, 155.000], ["M9", 83.057, 139.000], ["M9", 83.057, 143.000], ["M9", 83.057, 147.000], ["M9", 83.057, 151.000], ["M9", 83.057, 155.000], ["M9", 76.807, 139.000], ["M9", 76.807, 143.000], ["M9", 76.807, 147.000], ["M9", 76.807, 151.000], ["M9", 76.807, 155.000],
  ["M9", 89.307, 189.000], ["M9", 89.307, 193.000], ["M9", 89.307, 197.000], ["M9", 89.307, 201.000], ["M9", 89.307, 205.000], ["M9", 83.057, 189.000], ["M9", 83.057, 193.000], ["M9", 83.057, 197.000], ["M9", 83.057, 201.000], ["M9", 83.057, 205.000], ["M9", 76.807, 189.000], ["M9", 76.807, 193.000], ["M9", 76.807, 197.000], ["M9", 76.807, 201.000], ["M9", 76.807, 205.000],
  ["M9", 89.307, 239.000], ["M9", 89.307, 243.000], ["M9", 89.307, 247.000], ["M9", 89.307, 251.000], ["M9", 89.307, 255.000], ["M9", 83.057, 239.000], ["M9", 83.057, 243.000], ["M9", 83.057, 247.000], ["M9", 83.057, 251.000], ["M9", 83.057, 255.000], ["M9", 76.807, 239.000], ["M9", 76.807, 243.000], ["M9", 76.807, 247.000], ["M9", 76.807, 251.000], ["M9", 76.807, 255.000],
  ["M9", 139.307, 39.000], ["M9", 139.307, 43.000], ["M9", 139.307, 47.000], ["M9", 139.307, 51.000], ["M9", 139.307, 55.000], ["M9", 133.057, 39.000], ["M9", 133.057, 43.000], ["M9", 133.057, 47.000], ["M9", 133.057, 51.000], ["M9", 133.057, 55.000], ["M9", 126.807, 39.000], ["M9", 126.807, 43.000], ["M9", 126.807, 47.000], ["M9", 126.807, 51.000], ["M9", 126.807, 55.000],
  ["M9", 139.307, 89.000], ["M9", 139.307, 93.000], ["M9", 139.307, 97.000], ["M9", 139.307, 101.000], ["M9", 139.307, 105.000], ["M9", 133.057, 89.000], ["M9", 133.057, 93.000], ["M9", 133.057, 97.000], ["M9", 133.057, 101.000], ["M9", 133.057, 105.000], ["M9", 126.807, 89.000], ["M9", 126.807, 93.000], ["M9", 126.807, 97.000], ["M9", 126.807, 101.000], ["M9", 126.807, 105.000],
  ["M9", 139.307, 139.000], ["M9", 139.307, 143.000], ["M9", 139.307, 147.000], ["M9", 139.307, 151.000], ["M9", 139.307, 155.000], ["M9", 133.057, 139.000], ["M9", 133.057, 143.000], ["M9", 133.057, 147.000], ["M9", 133.057, 151.000], ["M9", 133.057, 155.000], ["M9", 126.807, 139.000], ["M9", 126.807, 143.000], ["M9", 126.807, 147.000], ["M9", 126.807, 151.000], ["M9", 126.807, 155.000],
  ["M9", 139.307, 189.000], ["M9", 139.307, 193.000], ["M9", 139.307, 197.000], ["M9", 139.307, 201.000], ["M9", 139.307, 205.000], ["M9", 133.057, 189.000], ["M9", 133.057, 193.000], ["M9", 133.057, 197.000], ["M9", 133.057, 201.000], ["M9", 133.057, 205.000], ["M9", 126.807, 189.000], ["M9", 126.807, 193.000], ["M9", 126.807, 197.000], ["M9", 126.807, 201.000], ["M9", 126.807, 205.000],
  ["M9", 139.307, 239.000], ["M9", 139.307, 243.000], ["M9", 139.307, 247.000], ["M9", 139.307, 251.000], ["M9", 139.307, 255.000], ["M9", 133.057, 239.000], ["M9", 133.057, 243.000], ["M9", 133.057, 247.000], ["M9", 133.057, 251.000], ["M9", 133.057, 255.000], ["M9", 126.807, 239.000], ["M9", 126.807, 243.000], ["M9", 126.807, 247.000], ["M9", 126.807, 251.000], ["M9", 126.807, 255.000],
  ["M9", 189.307, 39.000], ["M9", 189.307, 43.000], ["M9", 189.307, 47.000], ["M9", 189.307, 51.000], ["M9", 189.307, 55.000], ["M9", 183.057, 39.000], ["M9", 183.057, 43.000], ["M9", 183.057, 47.000], ["M9", 183.057, 51.000], ["M9", 183.057, 55.000], ["M9", 176.807, 39.000], ["M9", 176.807, 43.000], ["M9", 176.807, 47.000], ["M9", 176.807, 51.000], ["M9", 176.807, 55.000],
  ["M9", 189.307, 89.000], ["M9", 189.307, 93.000], ["M9", 189.307, 97.000], ["M9", 189.307, 101.000], ["M9", 189.307, 105.000], ["M9", 183.057, 89.000], ["M9", 183.057, 93.000], ["M9", 183.057, 97.000], ["M9", 183.057, 101.000], ["M9", 183.057, 105.000], ["M9", 176.807, 89.000], ["M9", 176.807, 93.000], ["M9", 176.807, 97.000], ["M9", 176.807, 101.000], ["M9", 176.807, 105.000],
  ["M9", 189.307, 139.000], ["M9", 189.307, 143.000], ["M9", 189.307, 147.000], ["M9", 189.307, 151.000], ["M9", 189.307, 155.000], ["M9", 183.057, 139.000], ["M9", 183.057, 143.000], ["M9", 183.057, 147.000], ["M9", 183.057, 151.000], ["M9", 183.057, 155.000], ["M9", 176.807, 139.000], ["M9", 176.807, 143.000], ["M9", 176.807, 147.000], ["M9", 176.807, 151.000], ["M9", 176.807, 155.000],
  ["M9", 189.307, 189.000], ["M9", 189.307, 193.000], ["M9", 189.307, 197.000], ["M9", 189.307, 201.000], ["M9", 189.307, 205.000], ["M9", 183.057, 189.000], ["M9", 183.057, 193.000], ["M9", 183.057, 197.000], ["M9", 183.057, 201.000], ["M9", 183.057, 205.000], ["M9", 176.807, 189.000], ["M9", 176.807, 193.000], ["M9", 176.807, 197.000], ["M9", 176.807, 201.000], ["M9", 176.807, 205.000],
  ["M9", 189.307, 239.000], ["M9", 189.307, 243.000], ["M9", 189.307, 247.000], ["M9", 189.307, 251.000], ["M9", 189.307, 255.000], ["M9", 183.057, 239.000], ["M9", 183.057, 243.000], ["M9", 183.057, 247.000], ["M9", 183.057, 251.000], ["M9", 183.057, 255.000], ["M9", 176.807, 239.000], ["M9", 176.807, 243.000], ["M9", 176.807, 247.000], ["M9", 176.807, 251.000], ["M9", 176.807, 255.000],
  ["M9", 239.307, 39.000], ["M9", 239.307, 43.000], ["M9", 239.307, 47.000], ["M9", 239.307, 51.000], ["M9", 239.307, 55.000], ["M9", 233.057, 39.000], ["M9", 233.057, 43.000], ["M9", 233.057, 47.000], ["M9", 233.057, 51.000], ["M9", 233.057, 55.000], ["M9", 226.807, 39.000], ["M9", 226.807, 43.000], ["M9", 226.807, 47.000], ["M9", 226.807, 51.000], ["M9", 226.807, 55.000],
  ["M9", 239.307, 89.000], ["M9", 239.307, 93.000], ["M9", 239.307, 97.000], ["M9", 239.307, 101.000], ["M9", 239.307, 105.000], ["M9", 233.057, 89.000], ["M9", 233.057, 93.000], ["M9", 233.057, 97.000], ["M9", 233.057, 101.000], ["M9", 233.057, 105.000], ["M9", 226.807, 89.000], ["M9", 226.807, 93.000], ["M9", 226.807, 97.000], ["M9", 226.807, 101.000], ["M9", 226.807, 105.000],
  ["M9", 239.307, 139.000], ["M9", 239.307, 143.000], ["M9", 239.307, 147.000], ["M9", 239.307, 151.000], ["M9", 239.307, 155.000], ["M9", 233.057, 139.000], ["M9", 233.057, 143.000], ["M9", 233.057, 147.000], ["M9", 233.057, 151.000], ["M9", 233.057, 155.000], ["M9", 226.807, 139.000], ["M9", 226.807, 143.000], ["M9", 226.807, 147.000], ["M9", 226.807, 151.000], ["M9", 226.807, 155.000],
  ["M9", 239.307, 189.000], ["M9", 239.307, 193.000], ["M9", 239.307, 197.000], ["M9", 239.307, 201.000], ["M9", 239.307, 205.000], ["M9", 233.057, 189.000], ["M9", 233.057, 193.000], ["M9", 233.057, 197.000], ["M9", 233.057, 201.000], ["M9", 233.057, 205.000], ["M9", 226.807, 189.000], ["M9", 226.807, 193.000], ["M9", 226.807, 197.000], ["M9", 226.807, 201.000], ["M9", 226.807, 205.000],
  ["M9", 239.307, 239.000], ["M9", 239.307, 243.000], ["M9", 239.307, 247.000], ["M9", 239.307, 251.000], ["M9", 239.307, 255.000], ["M9", 233.057, 239.000], ["M9", 233.057, 243.000], ["M9", 233.057, 247.000], ["M9", 233.057, 251.000], ["M9", 233.057, 255.000], ["M9", 226.807, 239.000], ["M9", 226.807, 243.000], ["M9", 226.807, 247.000], ["M9", 226.807, 251.000], ["M9", 226.807, 255.000],
  ["M9", 289.307, 39.000], ["M9", 289.307, 43.000], ["M9", 289.307, 47.000], ["M9", 289.307, 51.000], ["M9", 289.307, 55.000], ["M9", 283.057, 39.000], ["M9", 283.057, 43.000], ["M9", 283.057, 47.000], ["M9", 283.057, 51.000], ["M9", 283.057, 55.000], ["M9", 276.807, 39.000], ["M9", 276.807, 43.000], ["M9", 276.807, 47.000], ["M9", 276.807, 51.000], ["M9", 276.807, 55.000],
  ["M9", 289.307, 89.000], ["M9", 289.307, 93.000], ["M9", 289.307, 97.000], ["M9", 289.307, 101.000], ["M9", 289.307, 105.000], ["M9", 283.057, 89.000], ["M9", 283.057, 93.000], ["M9", 283.057, 97.000], ["M9", 283.057, 101.000], ["M9", 283.057, 105.000], ["M9", 276.807, 89.000], ["M9", 276.807, 93.000], ["M9", 276.807, 97.000], ["M9", 276.807, 101.000], ["M9", 276.807, 105.000],
  ["M9", 289.307, 139.000], ["M9", 289.307, 143.000], ["M9", 289.307, 147.000], ["M9", 289.307, 151.000], ["M9", 289.307, 155.000], ["M9", 283.057, 139.000], ["M9", 283.057, 143.000], ["M9", 283.057, 147.000], ["M9", 283.057, 151.000], ["M9", 283.057, 155.000], ["M9", 276.807, 139.000], ["M9", 276.807, 143.000], ["M9", 276.807, 147.000], ["M9", 276.807, 151.000], ["M9", 276.807, 155.000],
  ["M9", 289.307, 189.000], ["M9", 289.307, 193.000], ["M9", 289.307, 197.000], ["M9", 289.307, 201.000], ["M9", 289.307, 205.000], ["M9", 283.057, 189.000], ["M9", 283.057, 193.000], ["M9", 283.057, 197.000], ["M9", 283.057, 201.000], ["M9", 283.057, 205.000], ["M9", 276.807, 189.000], ["M9", 276.807, 193.000], ["M9", 276.807, 197.000], ["M9", 276.807, 201.000], ["M9", 276.807, 205.000],
  ["M9", 289.307, 239.000], ["M9", 289.307, 243.000], ["M9", 289.307, 247.000], ["M9", 289.307, 251.000], ["M9", 289.307, 255.000], ["M9", 283.057, 239.000], ["M9", 283.057, 243.000], ["M9", 283.057, 247.000], ["M9", 283.057, 251.000], ["M9", 283.057, 255.000], ["M9", 276.807, 239.000], ["M9", 276.807, 243.000], ["M9", 276.807, 247.000], ["M9", 276.807, 251.000], ["M9", 276.807, 255.000],
  ["M9", 339.307, 39.000], ["M9", 339.307, 43.000], ["M9", 339.307, 47.000], ["M9", 339.307, 51.000], ["M9", 339.307, 55.000], ["M9", 333.057, 39.000], ["M9", 333.057, 43.000], ["M9", 333.057, 47.000], ["M9", 333.057, 51.000], ["M9", 333.057, 55.000], ["M9", 326.807, 39.000], ["M9", 326.807, 43.000], ["M9", 326.807, 47.000], ["M9", 326.807, 51.000], ["M9", 326.807, 55.000],
  ["M9", 339.307, 89.000], ["M9", 339.307, 93.000], ["M9", 339.307, 97.000], ["M9", 339.307, 101.000], ["M9", 339.307, 105.000], ["M9", 333.057, 89.000], ["M9", 333.057, 93.000], ["M9", 333.057, 97.000], ["M9", 333.057, 101.000], ["M9", 333.057, 105.000], ["M9", 326.807, 89.000], ["M9", 326.807, 93.000], ["M9", 326.807, 97.000], ["M9", 326.807, 101.000], ["M9", 326.807, 105.000],
  ["M9", 339.307, 139.000], ["M9", 339.307, 143.000], ["M9", 339.307, 147.000], ["M9", 339.307, 151.000], ["M9", 339.307, 155.000], ["M9", 333.057, 139.000], ["M9", 333.057, 143.000], ["M9", 333.057, 147.000], ["M9", 333.057, 151.000], ["M9", 333.057, 155.000], ["M9", 326.807, 139.000], ["M9", 326.807, 143.000], ["M9", 326.807, 147.000], ["M9", 326.807, 151.000], ["M9", 326.807, 155.000],
  ["M9", 339.307, 189.000], ["M9", 339.307, 193.000], ["M9", 339.307, 197.000], ["M9", 339.307, 201.000], ["M9", 339.307, 205.000], ["M9", 333.057, 189.000], ["M9", 333.057, 193.000], ["M9", 333.057, 197.000], ["M9", 333.057, 201.000], ["M9", 333.057, 205.000], ["M9", 326.807, 189.000], ["M9", 326.807, 193.000], ["M9", 326.807, 197.000], ["M9", 326.807, 201.000], ["M9", 326.807, 205.000],
  ["M9", 339.307, 239.000], ["M9", 339.307, 243.000], ["M9", 339.307, 247.000], ["M9", 339.307, 251.000], ["M9", 339.307, 255.000], ["M9", 333.057, 239.000], ["M9", 333.057, 243.000], ["M9", 333.057, 247.000], ["M9", 333.057, 251.000], ["M9", 333.057, 255.000], ["M9", 326.807, 239.000], ["M9", 326.807, 243.000], ["M9", 326.807, 247.000], ["M9", 326.807, 251.000], ["M9", 326.807, 255.000],
  ["M9", 389.307, 39.000], ["M9", 389.307, 43.000], ["M9", 389.307, 47.000], ["M9", 389.307, 51.000], ["M9", 389.307, 55.000], ["M9", 383.057, 39.000], ["M9", 383.057, 43.000], ["M9", 383.057, 47.000], ["M9", 383.057, 51.000], ["M9", 383.057, 55.000], ["M9", 376.807, 39.000], ["M9", 376.807, 43.000], ["M9", 376.807, 47.000], ["M9", 376.807, 51.000], ["M9", 376.807, 55.000],
  ["M9", 389.307, 89.000], ["M9", 389.307, 93.000], ["M9", 389.307, 97.000], ["M9", 389.307, 101.000], ["M9", 389.307, 105.000], ["M9", 383.057, 89.000], ["M9", 383.057, 93.000], ["M9", 383.057, 97.000], ["M9", 383.057, 101.000], ["M9", 383.057, 105.000], ["M9", 376.807, 89.000], ["M9", 376.807, 93.000], ["M9", 376.807, 97.000], ["M9", 376.807, 101.000], ["M9", 376.807, 105.000],
  ["M9", 389.307, 139.000], ["M9", 389.307, 143.000], ["M9", 389.307, 147.000], ["M9", 389.307, 151.000], ["M9", 389.307, 155.000], ["M9", 383.057, 139.000], ["M9", 383.057, 143.000], ["M9", 383.057, 147.000], ["M9", 383.057, 151.000], ["M9", 383.057, 155.000], ["M9", 376.807, 139.000], ["M9", 376.807, 143.000], ["M9", 376.807, 147.000], ["M9", 376.807, 151.000], ["M9", 376.807, 155.000],
  ["M9", 389.307, 189.000], ["M9", 389.307, 193.000], ["M9", 389.307, 197.000], ["M9", 389.307, 201.000], ["M9", 389.307, 205.000], ["M9", 383.057, 189.000], ["M9", 383.057, 193.000], ["M9", 383.057, 197.000], ["M9", 383.057, 201.000], ["M9", 383.057, 205.000], ["M9", 376.807, 189.000], ["M9", 376.807, 193.000], ["M9", 376.807, 197.000], ["M9", 376.807, 201.000], ["M9", 376.807, 205.000],
  ["M9", 389.307, 239.000], ["M9", 389.307, 243.000], ["M9", 389.307, 247.000], ["M9", 389.307, 251.000], ["M9", 389.307, 255.000], ["M9", 383.057, 239.000], ["M9", 383.057, 243.000], ["M9", 383.057, 247.000], ["M9", 383.057, 251.000], ["M9", 383.057, 255.000], ["M9", 376.807, 239.000], ["M9", 376.807, 243.000], ["M9", 376.807, 247.000], ["M9", 376.807, 251.000], ["M9", 376.807, 255.000],
  ["M9", 439.307, 39.000], ["M9", 439.307, 43.000], ["M9", 439.307, 47.000], ["M9", 439.307, 51.000], ["M9", 439.307, 55.000], ["M9", 433.057, 39.000], ["M9", 433.057, 43.000], ["M9", 433.057, 47.000], ["M9", 433.057, 51.000], ["M9", 433.057, 55.000], ["M9", 426.807, 39.000], ["M9", 426.807, 43.000], ["M9", 426.807, 47.000], ["M9", 426.807, 51.000], ["M9", 426.807, 55.000],
  ["M9", 439.307, 89.000], ["M9", 439.307, 93.000], ["M9", 439.307, 97.000], ["M9", 439.307, 101.000], ["M9", 439.307, 105.000], ["M9", 433.057, 89.000], ["M9", 433.057, 93.000], ["M9", 433.057, 97.000], ["M9", 433.057, 101.000], ["M9", 433.057, 105.000], ["M9", 426.807, 89.000], ["M9", 426.807, 93.000], ["M9", 426.807, 97.000], ["M9", 426.807, 101.000], ["M9", 426.807, 105.000],
  ["M9", 439.307, 139.000], ["M9", 439.307, 143.000], ["M9", 439.307, 147.000], ["M9", 439.307, 151.000], ["M9", 439.307, 155.000], ["M9", 433.057, 139.000], ["M9", 433.057, 143.000], ["M9", 433.057, 147.000], ["M9", 433.057, 151.000], ["M9", 433.057, 155.000], ["M9", 426.807, 139.000], ["M9", 426.807, 143.000], ["M9", 426.807, 147.000], ["M9", 426.807, 151.000], ["M9", 426.807, 155.000],
  ["M9", 439.307, 189.000], ["M9", 439.307, 193.000], ["M9", 439.307, 197.000], ["M9", 439.307, 201.000], ["M9", 439.307, 205.000], ["M9", 433.057, 189.000], ["M9", 433.057, 193.000], ["M9", 433.057, 197.000], ["M9", 433.057, 201.000], ["M9", 433.057, 205.000], ["M9", 426.807, 189.000], ["M9", 426.807, 193.000], ["M9", 426.807, 197.000], ["M9", 426.807, 201.000], ["M9", 426.807, 205.000],
  ["M9", 439.307, 239.000], ["M9", 439.307, 243.000], ["M9", 439.307, 247.000], ["M9", 439.307, 251.000], ["M9", 439.307, 255.000], ["M9", 433.057, 239.000], ["M9", 433.057, 243.000], ["M9", 433.057, 247.000], ["M9", 433.057, 251.000], ["M9", 433.057, 255.000], ["M9", 426.807, 239.000], ["M9", 426.807, 243.000], ["M9", 426.807, 247.000], ["M9", 426.807, 251.000], ["M9", 426.807, 255.000],
  ["M9", 489.307, 39.000], ["M9", 489.307, 43.000], ["M9", 489.307, 47.000], ["M9", 489.307, 51.000], ["M9", 489.307, 55.000], ["M9", 483.057, 39.000], ["M9", 483.057, 43.000], ["M9", 483.057, 47.000], ["M9", 483.057, 51.000], ["M9", 483.057, 55.000], ["M9", 476.807, 39.000], ["M9", 476.807, 43.000], ["M9", 476.807, 47.000], ["M9", 476.807, 51.000], ["M9", 476.807, 55.000],
  ["M9", 489.307, 89.000], ["M9", 489.307, 93.000], ["M9", 489.307, 97.000], ["M9", 489.307, 101.000], ["M9", 489.307, 105.000], ["M9", 483.057, 89.000], ["M9", 483.057, 93.000], ["M9", 483.057, 97.000], ["M9", 483.057, 101.000], ["M9", 483.057, 105.000], ["M9", 476.807, 89.000], ["M9", 476.807, 93.000], ["M9", 476.807, 97.000], ["M9", 476.807, 101.000], ["M9", 476.807, 105.000],
  ["M9", 489.307, 139.000], ["M9", 489.307, 143.000], ["M9", 489.307, 147.000], ["M9", 489.307, 151.000], ["M9", 489.307, 155.000], ["M9", 483.057, 139.000], ["M9", 483.057, 143.000], ["M9", 483.057, 147.000], ["M9", 483.057, 151.000], ["M9", 483.057, 155.000], ["M9", 476.807, 139.000], ["M9", 476.807, 143.000], ["M9", 476.807, 147.000], ["M9", 476.807, 151.000], ["M9", 476.807, 155.000],
  ["M9", 489.307, 189.000], ["M9", 489.307, 193.000], ["M9", 489.307, 197.000], ["M9", 489.307, 201.000], ["M9", 489.307, 205.000], ["M9", 483.057, 189.000], ["M9", 483.057, 193.000], ["M9", 483.057, 197.000], ["M9", 483.057, 201.000], ["M9", 483.057, 205.000], ["M9", 476.807, 189.000], ["M9", 476.807, 193.000], ["M9", 476.807, 197.000], ["M9", 476.807, 201.000], ["M9", 476.807, 205.000],
  ["M9", 489.307, 239.000], ["M9", 489.307, 243.000], ["M9", 489.307, 247.000], ["M9", 489.307, 251.000], ["M9", 489.307, 255.000], ["M9", 483.057, 239.000], ["M9", 483.057, 243.000], ["M9", 483.057, 247.000], ["M9", 483.057, 251.000], ["M9", 483.057, 255.000], ["M9", 476.807, 239.000], ["M9", 476.807, 243.000], ["M9", 476.807, 247.000], ["M9", 476.807, 251.000], ["M9", 476.807, 255.000],
  ["M9", 539.307, 39.000], ["M9", 539.307, 43.000], ["M9", 539.307, 47.000], ["M9", 539.307, 51.000], ["M9", 539.307, 55.000], ["M9", 533.057, 39.000], ["M9", 533.057, 43.000], ["M9", 533.057, 47.000], ["M9", 533.057, 51.000], ["M9", 533.057, 55.000], ["M9", 526.807, 39.000], ["M9", 526.807, 43.000], ["M9", 526.807, 47.000], ["M9", 526.807, 51.000], ["M9", 526.807, 55.000],
  ["M9", 539.307, 89.000], ["M9", 539.307, 93.000], ["M9", 539.307, 97.000], ["M9", 539.307, 101.000], ["M9", 539.307, 105.000], ["M9", 533.057, 89.000], ["M9", 533.057, 93.000], ["M9", 533.057, 97.000], ["M9", 533.057, 101.000], ["M9", 533.057, 105.000], ["M9", 526.807, 89.000], ["M9", 526.807, 93.000], ["M9", 526.807, 97.000], ["M9", 526.807, 101.000], ["M9", 526.807, 105.000],
  ["M9", 539.307, 139.000], ["M9", 539.307, 143.000], ["M9", 539.307, 147.000], ["M9", 539.307, 151.000], ["M9", 539.307, 155.000], ["M9", 533.057, 139.000], ["M9", 533.057, 143.000], ["M9", 533.057, 147.000], ["M9", 533.057, 151.000], ["M9", 533.057, 155.000], ["M9", 526.807, 139.000], ["M9", 526.807, 143.000], ["M9", 526.807, 147.000], ["M9", 526.807, 151.000], ["M9", 526.807, 155.000],
  ["M9", 539.307, 189.000], ["M9", 539.307, 193.000], ["M9", 539.307, 197.000], ["M9", 539.307, 201.000], ["M9", 539.307, 205.000], ["M9", 533.057, 189.000], ["M9", 533.057, 193.000], ["M9", 533.057, 197.000], ["M9", 533.057, 201.000], ["M9", 533.057, 205.000], ["M9", 526.807, 189.000], ["M9", 526.807, 193.000], ["M9", 526.807, 197.000], ["M9", 526.807, 201.000], ["M9", 526.807, 205.000],
  ["M9", 539.307, 239.000], ["M9", 539.307, 243.000], ["M9", 539.307, 247.000], ["M9", 539.307, 251.000], ["M9", 539.307, 255.000], ["M9", 533.057, 239.000], ["M9", 533.057, 243.000], ["M9", 533.057, 247.000], ["M9", 533.057, 251.000], ["M9", 533.057, 255.000], ["M9", 526.807, 239.000], ["M9", 526.807, 243.000], ["M9", 526.807, 247.000], ["M9", 526.807, 251.000], ["M9", 526.807, 255.000],
  ["M9", 583.057, 39.000], ["M9", 583.057, 43.000], ["M9", 583.057, 47.000], ["M9", 583.057, 51.000], ["M9", 583.057, 55.000], ["M9", 576.807, 39.000], ["M9", 576.807, 43.000], ["M9", 576.807, 47.000], ["M9", 576.807, 51.000], ["M9", 576.807, 55.000],
  ["M9", 583.057, 89.000], ["M9", 583.057, 93.000], ["M9", 583.057, 97.000], ["M9", 583.057, 101.000], ["M9", 583.057, 105.000], ["M9", 576.807, 89.000], ["M9", 576.807, 93.000], ["M9", 576.807, 97.000], ["M9", 576.807, 101.000], ["M9", 576.807, 105.000],
  ["M9", 583.057, 139.000], ["M9", 583.057, 143.000], ["M9", 583.057, 147.000], ["M9", 583.057, 151.000], ["M9", 583.057, 155.000], ["M9", 576.807, 139.000], ["M9", 576.807, 143.000], ["M9", 576.807, 147.000], ["M9", 576.807, 151.000], ["M9", 576.807, 155.000],
  ["M9", 583.057, 189.000], ["M9", 583.057, 193.000], ["M9", 583.057, 197.000], ["M9", 583.057, 201.000], ["M9", 583.057, 205.000], ["M9", 576.807, 189.000], ["M9", 576.807, 193.000], ["M9", 576.807, 197.000], ["M9", 576.807, 201.000], ["M9", 576.807, 205.000],
  ["M9", 583.057, 239.000], ["M9", 583.057, 243.000], ["M9", 583.057, 247.000], ["M9", 583.057, 251.000], ["M9", 583.057, 255.000], ["M9", 576.807, 239.000], ["M9", 576.807, 243.000], ["M9", 576.807, 247.000], ["M9", 576.807, 251.000], ["M9", 576.807, 255.000],
]
sources.VSS = [
  ["M9", 17.432, 39.000], ["M9", 17.432, 43.000], ["M9", 17.432, 47.000], ["M9", 17.432, 51.000], ["M9", 17.432, 55.000], ["M9", 11.182, 39.000], ["M9", 11.182, 43.000], ["M9", 11.182, 47.000], ["M9", 11.182, 51.000], ["M9", 11.182, 55.000], ["M9", 4.932, 39.000], ["M9", 4.932, 43.000], ["M9", 4.932, 47.000], ["M9", 4.932, 51.000], ["M9", 4.932, 55.000],
  ["M9", 17.432, 89.000], ["M9", 17.432, 93.000], ["M9", 17.432, 97.000], ["M9", 17.432, 101.000], ["M9", 17.432, 105.000], ["M9", 11.182, 89.000], ["M9", 11.182, 93.000], ["M9", 11.182, 97.000], ["M9", 11.182, 101.000], ["M9", 11.182, 105.000], ["M9", 4.932, 89.000], ["M9", 4.932, 93.000], ["M9", 4.932, 97.000], ["M9", 4.932, 101.000], ["M9", 4.932, 105.000],
  ["M9", 17.432, 139.000], ["M9", 17.432, 143.000], ["M9", 17.432, 147.000], ["M9", 17.432, 151.000], ["M9", 17.432, 155.000], ["M9", 11.182, 139.000], ["M9", 11.182, 143.000], ["M9", 11.182, 147.000], ["M9", 11.182, 151.000], ["M9", 11.182, 155.000], ["M9", 4.932, 139.000], ["M9", 4.932, 143.000], ["M9", 4.932, 147.000], ["M9", 4.932, 151.000], ["M9", 4.932, 155.000],
  ["M9", 17.432, 189.000], ["M9", 17.432, 193.000], ["M9", 17.432, 197.000], ["M9", 17.432, 201.000], ["M9", 17.432, 205.000], ["M9", 11.182, 189.000], ["M9", 11.182, 193.000], ["M9", 11.182, 197.000], ["M9", 11.182, 201.000], ["M9", 11.182, 205.000], ["M9", 4.932, 189.000], ["M9", 4.932, 193.000], ["M9", 4.932, 197.000], ["M9", 4.932, 201.000], ["M9", 4.932, 205.000],
  ["M9", 17.432, 239.000], ["M9", 17.432, 243.000], ["M9", 17.432, 247.000], ["M9", 17.432, 251.000], ["M9", 17.432, 255.000], ["M9", 11.182, 239.000], ["M9", 11.182, 243.000], ["M9", 11.182, 247.000], ["M9", 11.182, 251.000], ["M9", 11.182, 255.000], ["M9", 4.932, 239.000], ["M9", 4.932, 243.000], ["M9", 4.932, 247.000], ["M9", 4.932, 251.000], ["M9", 4.932, 255.000],
  ["M9", 67.432, 39.000], ["M9", 67.432, 43.000], ["M9", 67.432, 47.000], ["M9", 67.432, 51.000], ["M9", 67.432, 55.000], ["M9", 61.182, 39.000], ["M9", 61.182, 43.000], ["M9", 61.182, 47.000], ["M9", 61.182, 51.000], ["M9", 61.182, 55.000], ["M9", 54.932, 39.000], ["M9", 54.932, 43.000], ["M9", 54.932, 47.000], ["M9", 54.932, 51.000], ["M9", 54.932, 55.000],
  ["M9", 67.432, 89.000], ["M9", 67.432, 93.000], ["M9", 67.432, 97.000], ["M9", 67.432, 101.000], ["M9", 67.432, 105.000], ["M9", 61.182, 89.000], ["M9", 61.182, 93.000], ["M9", 61.182, 97.000], ["M9", 61.182, 101.000], ["M9", 61.182, 105.000], ["M9", 54.932, 89.000], ["M9", 54.932, 93.000], ["M9", 54.932, 97.000], ["M9", 54.932, 101.000], ["M9", 54.932, 105.000],
  ["M9", 67.432, 139.000], ["M9", 67.432, 143.000], ["M9", 67.432, 147.000], ["M9", 67.432, 151.000], ["M9", 67.432, 155.000], ["M9", 61.182, 139.000], ["M9", 61.182, 143.000], ["M9", 61.182, 147.000], ["M9", 61.182, 151.000], ["M9", 61.182, 155.000], ["M9", 54.932, 139.000], ["M9", 54.932, 143.000], ["M9", 54.932, 147.000], ["M9", 54.932, 151.000], ["M9", 54.932, 155.000],
  ["M9", 67.432, 189.000], ["M9", 67.432, 193.000], ["M9", 67.432, 197.000], ["M9", 67.432, 201.000], ["M9", 67.432, 205.000], ["M9", 61.182, 189.000], ["M9", 61.182, 193.000], ["M9", 61.182, 197.000], ["M9", 61.182, 201.000], ["M9", 61.182, 205.000], ["M9", 54.932, 189.000], ["M9", 54.932, 193.000], ["M9", 54.932, 197.000], ["M9", 54.932, 201.000], ["M9", 54.932, 205.000],
  ["M9", 67.432, 239.000], ["M9", 67.432, 243.000], ["M9", 67.432, 247.000], ["M9", 67.432, 251.000], ["M9", 67.432, 255.000], ["M9", 61.182, 239.000], ["M9", 61.182, 243.000], ["M9", 61.182, 247.000], ["M9", 61.182, 251.000], ["M9", 61.182, 255.000], ["M9", 54.932, 239.000], ["M9", 54.932, 243.000], ["M9", 54.932, 247.000], ["M9", 54.932, 251.000], ["M9", 54.932, 255.000],
  ["M9", 117.432, 39.000], ["M9", 117.432, 43.000], ["M9", 117.432, 47.000], ["M9", 117.432, 51.000], ["M9", 117.432, 55.000], ["M9", 111.182, 39.000], ["M9", 111.182, 43.000], ["M9", 111.182, 47.000], ["M9", 111.182, 51.000], ["M9", 111.182, 55.000], ["M9", 104.932, 39.000], ["M9", 104.932, 43.000], ["M9", 104.932, 47.000], ["M9", 104.932, 51.000], ["M9", 104.932, 55.000],
  ["M9", 117.432, 89.000], ["M9", 117.432, 93.000], ["M9", 117.432, 97.000], ["M9", 117.432, 101.000], ["M9", 117.432, 105.000], ["M9", 111.182, 89.000], ["M9", 111.182, 93.000], ["M9", 111.182, 97.000], ["M9", 111.182, 101.000], ["M9", 111.182, 105.000], ["M9", 104.932, 89.000], ["M9", 104.932, 93.000], ["M9", 104.932, 97.000], ["M9", 104.932, 101.000], ["M9", 104.932, 105.000],
  ["M9", 117.432, 139.000], ["M9", 117.432, 143.000], ["M9", 117.432, 147.000], ["M9", 117.432, 151.000], ["M9", 117.432, 155.000], ["M9", 111.182, 139.000], ["M9", 111.182, 143.000], ["M9", 111.182, 147.000], ["M9", 111.182, 151.000], ["M9", 111.182, 155.000], ["M9", 104.932, 139.000], ["M9", 104.932, 143.000], ["M9", 104.932, 147.000], ["M9", 104.932, 151.000], ["M9", 104.932, 155.000],
  ["M9", 117.432, 189.000], ["M9", 117.432, 193.000], ["M9", 117.432, 197.000], ["M9", 117.432, 201.000], ["M9", 117.432, 205.000], ["M9", 111.182, 189.000], ["M9", 111.182, 193.000], ["M9", 111.182, 197.000], ["M9", 111.182, 201.000], ["M9", 111.182, 205.000], ["M9", 104.932, 189.000], ["M9", 104.932, 193.000], ["M9", 104.932, 197.000], ["M9", 104.932, 201.000], ["M9", 104.932, 205.000],
  ["M9", 117.432, 239.000], ["M9", 117.432, 243.000], ["M9", 117.432, 247.000], ["M9", 117.432, 251.000], ["M9", 117.432, 255.000], ["M9", 111.182, 239.000], ["M9", 111.182, 243.000], ["M9", 111.182, 247.000], ["M9", 111.182, 251.000], ["M9", 111.182, 255.000], ["M9", 104.932, 239.000], ["M9", 104.932, 243.000], ["M9", 104.932, 247.000], ["M9", 104.932, 251.000], ["M9", 104.932, 255.000],
  ["M9", 167.432, 39.000], ["M9", 167.432, 43.000], ["M9", 167.432, 47.000], ["M9", 167.432, 51.000], ["M9", 167.432, 55.000], ["M9", 161.182, 39.000], ["M9", 161.182, 43.000], ["M9", 161.182, 47.000], ["M9", 161.182, 51.000], ["M9", 161.182, 55.000], ["M9", 154.932, 39.000], ["M9", 154.932, 43.000], ["M9", 154.932, 47.000], ["M9", 154.932, 51.000], ["M9", 154.932, 55.000],
  ["M9", 167.432, 89.000], ["M9", 167.432, 93.000], ["M9", 167.432, 97.000], ["M9", 167.432, 101.000], ["M9", 167.432, 105.000], ["M9", 161.182, 89.000], ["M9", 161.182, 93.000], ["M9", 161.182, 97.000], ["M9", 161.182, 101.000], ["M9", 161.182, 105.000], ["M9", 154.932, 89.000], ["M9", 154.932, 93.000], ["M9", 154.932, 97.000], ["M9", 154.932, 101.000], ["M9", 154.932, 105.000],
  ["M9", 167.432, 139.000], ["M9", 167.432, 143.000], ["M9", 167.432, 147.000], ["M9", 167.432, 151.000], ["M9", 167.432, 155.000], ["M9", 161.182, 139.000], ["M9", 161.182, 143.000], ["M9", 161.182, 147.000], ["M9", 161.182, 151.000], ["M9", 161.182, 155.000], ["M9", 154.932, 139.000], ["M9", 154.932, 143.000], ["M9", 154.932, 147.000], ["M9", 154.932, 151.000], ["M9", 154.932, 155.000],
  ["M9", 167.432, 189.000], ["M9", 167.432, 193.000], ["M9", 167.432, 197.000], ["M9", 167.432, 201.000], ["M9", 167.432, 205.000], ["M9", 161.182, 189.000], ["M9", 161.182, 193.000], ["M9", 161.182, 197.000], ["M9", 161.182, 201.000], ["M9", 161.182, 205.000], ["M9", 154.932, 189.000], ["M9", 154.932, 193.000], ["M9", 154.932, 197.000], ["M9", 154.932, 201.000], ["M9", 154.932, 205.000],
  ["M9", 167.432, 239.000], ["M9", 167.432, 243.000], ["M9", 167.432, 247.000], ["M9", 167.432, 251.000], ["M9", 167.432, 255.000], ["M9", 161.182, 239.000], ["M9", 161.182, 243.000], ["M9", 161.182, 247.000], ["M9", 161.182, 251.000], ["M9", 161.182, 255.000], ["M9", 154.932, 239.000], ["M9", 154.932, 243.000], ["M9", 154.932, 247.000], ["M9", 154.932, 251.000], ["M9", 154.932, 255.000],
  ["M9", 217.432, 39.000], ["M9", 217.432, 43.000], ["M9", 217.432, 47.000], ["M9", 217.432, 51.000], ["M9", 217.432, 55.000], ["M9", 211.182, 39.000], ["M9", 211.182, 43.000], ["M9", 211.182, 47.000], ["M9", 211.182, 51.000], ["M9", 211.182, 55.000], ["M9", 204.932, 39.000], ["M9", 204.932, 43.000], ["M9", 204.932, 47.000], ["M9", 204.932, 51.000], ["M9", 204.932, 55.000],
  ["M9", 217.432, 89.000], ["M9", 217.432, 93.000], ["M9", 217.432, 97.000], ["M9", 217.432, 101.000], ["M9", 217.432, 105.000], ["M9", 211.182, 89.000], ["M9", 211.182, 93.000], ["M9", 211.182, 97.000], ["M9", 211.182, 101.000], ["M9", 211.182, 105.000], ["M9", 204.932, 89.000], ["M9", 204.932, 93.000], ["M9", 204.932, 97.000], ["M9", 204.932, 101.000], ["M9", 204.932, 105.000],
  ["M9", 217.432, 139.000], ["M9", 217.432, 143.000], ["M9", 217.432, 147.000], ["M9", 217.432, 151.000], ["M9", 217.432, 155.000], ["M9", 211.182, 139.000], ["M9", 211.182, 143.000], ["M9", 211.182, 147.000], ["M9", 211.182, 151.000], ["M9", 211.182, 155.000], ["M9", 204.932, 139.000], ["M9", 204.932, 143.000], ["M9", 204.932, 147.000], ["M9", 204.932, 151.000], ["M9", 204.932, 155.000],
  ["M9", 217.432, 189.000], ["M9", 217.432, 193.000], ["M9", 217.432, 197.000], ["M9", 217.432, 201.000], ["M9", 217.432, 205.000], ["M9", 211.182, 189.000], ["M9", 211.182, 193.000], ["M9", 211.182, 197.000], ["M9", 211.182, 201.000], ["M9", 211.182, 205.000], ["M9", 204.932, 189.000], ["M9", 204.932, 193.000], ["M9", 204.932, 197.000], ["M9", 204.932, 201.000], ["M9", 204.932, 205.000],
  ["M9", 217.432, 239.000], ["M9", 217.432, 243.000], ["M9", 217.432, 247.000], ["M9", 217.432, 251.000], ["M9", 217.432, 255.000], ["M9", 211.182, 239.000], ["M9", 211.182, 243.000], ["M9", 211.182, 247.000], ["M9", 211.182, 251.000], ["M9", 211.182, 255.000], ["M9", 204.932, 239.000], ["M9", 204.932, 243.000], ["M9", 204.932, 247.000], ["M9", 204.932, 251.000], ["M9", 204.932, 255.000],
  ["M9", 267.432, 39.000], ["M9", 267.432, 43.000], ["M9", 267.432, 47.000], ["M9", 267.432, 51.000], ["M9", 267.432, 55.000], ["M9", 261.182, 39.000], ["M9", 261.182, 43.000], ["M9", 261.182, 47.000], ["M9", 261.182, 51.000], ["M9", 261.182, 55.000], ["M9", 254.932, 39.000], ["M9", 254.932, 43.000], ["M9", 254.932, 47.000], ["M9", 254.932, 51.000], ["M9", 254.932, 55.000],
  ["M9", 267.432, 89.000], ["M9", 267.432, 93.000], ["M9", 267.432, 97.000], ["M9", 267.432, 101.000], ["M9", 267.432, 105.000], ["M9", 261.182, 89.000], ["M9", 261.182, 93.000], ["M9", 261.182, 97.000], ["M9", 261.182, 101.000], ["M9", 261.182, 105.000], ["M9", 254.932, 89.000], ["M9", 254.932, 93.000], ["M9", 254.932, 97.000], ["M9", 254.932, 101.000], ["M9", 254.932, 105.000],
  ["M9", 267.432, 139.000], ["M9", 267.432, 143.000], ["M9", 267.432, 147.000], ["M9", 267.432, 151.000], ["M9", 267.432, 155.000], ["M9", 261.182, 139.000], ["M9", 261.182, 143.000], ["M9", 261.182, 147.000], ["M9", 261.182, 151.000], ["M9", 261.182, 155.000], ["M9", 254.932, 139.000], ["M9", 254.932, 143.000], ["M9", 254.932, 147.000], ["M9", 254.932, 151.000], ["M9", 254.932, 155.000],
  ["M9", 267.432, 189.000], ["M9", 267.432, 193.000], ["M9", 267.432, 197.000], ["M9", 267.432, 201.000], ["M9", 267.432, 205.000], ["M9", 261.182, 189.000], ["M9", 261.182, 193.000], ["M9", 261.182, 197.000], ["M9", 261.182, 201.000], ["M9", 261.182, 205.000], ["M9", 254.932, 189.000], ["M9", 254.932, 193.000], ["M9", 254.932, 197.000], ["M9", 254.932, 201.000], ["M9", 254.932, 205.000],
  ["M9", 267.432, 239.000], ["M9", 267.432, 243.000], ["M9", 267.432, 247.000], ["M9", 267.432, 251.000], ["M9", 267.432, 255.000], ["M9", 261.182, 239.000], ["M9", 261.182, 243.000], ["M9", 261.182, 247.000], ["M9", 261.182, 251.000], ["M9", 261.182, 255.000], ["M9", 254.932, 239.000], ["M9", 254.932, 243.000], ["M9", 254.932, 247.000], ["M9", 254.932, 251.000], ["M9", 254.932, 255.000],
  ["M9", 317.432, 39.000], ["M9", 317.432, 43.000], ["M9", 317.432, 47.000], ["M9", 317.432, 51.000], ["M9", 317.432, 55.000], ["M9", 311.182, 39.000], ["M9", 311.182, 43.000], ["M9", 311.182, 47.000], ["M9", 311.182, 51.000], ["M9", 311.182, 55.000], ["M9", 304.932, 39.000], ["M9", 304.932, 43.000], ["M9", 304.932, 47.000], ["M9", 304.932, 51.000], ["M9", 304.932, 55.000],
  ["M9", 317.432, 89.000], ["M9", 317.432, 93.000], ["M9", 317.432, 97.000], ["M9", 317.432, 101.000], ["M9", 317.432, 105.000], ["M9", 311.182, 89.000], ["M9", 311.182, 93.000], ["M9", 311.182, 97.000], ["M9", 311.182, 101.000], ["M9", 311.182, 105.000], ["M9", 304.932, 89.000], ["M9", 304.932, 93.000], ["M9", 304.932, 97.000], ["M9", 304.932, 101.000], ["M9", 304.932, 105.000],
  ["M9", 317.432, 139.000], ["M9", 317.432, 143.000], ["M9", 317.432, 147.000], ["M9", 317.432, 151.000], ["M9", 317.432, 155.000], ["M9", 311.182, 139.000], ["M9", 311.182, 143.000], ["M9", 311.182, 147.000], ["M9", 311.182, 151.000], ["M9", 311.182, 155.000], ["M9", 304.932, 139.000], ["M9", 304.932, 143.000], ["M9", 304.932, 147.000], ["M9", 304.932, 151.000], ["M9", 304.932, 155.000],
  ["M9", 317.432, 189.000], ["M9", 317.432, 193.000], ["M9", 317.432, 197.000], ["M9", 317.432, 201.000], ["M9", 317.432, 205.000], ["M9", 311.182, 189.000], ["M9", 311.182, 193.000], ["M9", 311.182, 197.000], ["M9", 311.182, 201.000], ["M9", 311.182, 205.000], ["M9", 304.932, 189.000], ["M9", 304.932, 193.000], ["M9", 304.932, 197.000], ["M9", 304.932, 201.000], ["M9", 304.932, 205.000],
  ["M9", 317.432, 239.000], ["M9", 317.432, 243.000], ["M9", 317.432, 247.000], ["M9", 317.432, 251.000], ["M9", 317.432, 255.000], ["M9", 311.182, 239.000], ["M9", 311.182, 243.000], ["M9", 311.182, 247.000], ["M9", 311.182, 251.000], ["M9", 311.182, 255.000], ["M9", 304.932, 239.000], ["M9", 304.932, 243.000], ["M9", 304.932, 247.000], ["M9", 304.932, 251.000], ["M9", 304.932, 255.000],
  ["M9", 367.432, 39.000], ["M9", 367.432, 43.000], ["M9", 367.432, 47.000], ["M9", 367.432, 51.000], ["M9", 367.432, 55.000], ["M9", 361.182, 39.000], ["M9", 361.182, 43.000], ["M9", 361.182, 47.000], ["M9", 361.182, 51.000], ["M9", 361.182, 55.000], ["M9", 354.932, 39.000], ["M9", 354.932, 43.000], ["M9", 354.932, 47.000], ["M9", 354.932, 51.000], ["M9", 354.932, 55.000],
  ["M9", 367.432, 89.000], ["M9", 367.432, 93.000], ["M9", 367.432, 97.000], ["M9", 367.432, 101.000], ["M9", 367.432, 105.000], ["M9", 361.182, 89.000], ["M9", 361.182, 93.000], ["M9", 361.182, 97.000], ["M9", 361.182, 101.000], ["M9", 361.182, 105.000], ["M9", 354.932, 89.000], ["M9", 354.932, 93.000], ["M9", 354.932, 97.000], ["M9", 354.932, 101.000], ["M9", 354.932, 105.000],
  ["M9", 367.432, 139.000], ["M9", 367.432, 143.000], ["M9", 367.432, 147.000], ["M9", 367.432, 151.000], ["M9", 367.432, 155.000], ["M9", 361.182, 139.000], ["M9", 361.182, 143.000], ["M9", 361.182, 147.000], ["M9", 361.182, 151.000], ["M9", 361.182, 155.000], ["M9", 354.932, 139.000], ["M9", 354.932, 143.000], ["M9", 354.932, 147.000], ["M9", 354.932, 151.000], ["M9", 354.932, 155.000],
  ["M9", 367.432, 189.000], ["M9", 367.432, 193.000], ["M9", 367.432, 197.000], ["M9", 367.432, 201.000], ["M9", 367.432, 205.000], ["M9", 361.182, 189.000], ["M9", 361.182, 193.000], ["M9", 361.182, 197.000], ["M9", 361.182, 201.000], ["M9", 361.182, 205.000], ["M9", 354.932, 189.000], ["M9", 354.932, 193.000], ["M9", 354.932, 197.000], ["M9", 354.932, 201.000], ["M9", 354.932, 205.000],
  ["M9", 367.432, 239.000], ["M9", 367.432, 243.000], ["M9", 367.432, 247.000], ["M9", 367.432, 251.000], ["M9", 367.432, 255.000], ["M9", 361.182, 239.000], ["M9", 361.182, 243.000], ["M9", 361.182, 247.000], ["M9", 361.182, 251.000], ["M9", 361.182, 255.000], ["M9", 354.932, 239.000], ["M9", 354.932, 243.000], ["M9", 354.932, 247.000], ["M9", 354.932, 251.000], ["M9", 354.932, 255.000],
  ["M9", 417.432, 39.000], ["M9", 417.432, 43.000], ["M9", 417.432, 47.000], ["M9", 417.432, 51.000], ["M9", 417.432, 55.000], ["M9", 411.182, 39.000], ["M9", 411.182, 43.000], ["M9", 411.182, 47.000], ["M9", 411.182, 51.000], ["M9", 411.182, 55.000], ["M9", 404.932, 39.000], ["M9", 404.932, 43.000], ["M9", 404.932, 47.000], ["M9", 404.932, 51.000], ["M9", 404.932, 55.000],
  ["M9", 417.432, 89.000], ["M9", 417.432, 93.000], ["M9", 417.432, 97.000], ["M9", 417.432, 101.000], ["M9", 417.432, 105.000], ["M9", 411.182, 89.000], ["M9", 411.182, 93.000], ["M9", 411.182, 97.000], ["M9", 411.182, 101.000], ["M9", 411.182, 105.000], ["M9", 404.932, 89.000], ["M9", 404.932, 93.000], ["M9", 404.932, 97.000], ["M9", 404.932, 101.000], ["M9", 404.932, 105.000],
  ["M9", 417.432, 139.000], ["M9", 417.432, 143.000], ["M9", 417.432, 147.000], ["M9", 417.432, 151.000], ["M9", 417.432, 155.000], ["M9", 411.182, 139.000], ["M9", 411.182, 143.000], ["M9", 411.182, 147.000], ["M9", 411.182, 151.000], ["M9", 411.182, 155.000], ["M9", 404.932, 139.000], ["M9", 404.932, 143.000], ["M9", 404.932, 147.000], ["M9", 404.932, 151.000], ["M9", 404.932, 155.000],
  ["M9", 417.432, 189.000], ["M9", 417.432, 193.000], ["M9", 417.432, 197.000], ["M9", 417.432, 201.000], ["M9", 417.432, 205.000], ["M9", 411.182, 189.000], ["M9", 411.182, 193.000], ["M9", 411.182, 197.000], ["M9", 411.182, 201.000], ["M9", 411.182, 205.000], ["M9", 404.932, 189.000], ["M9", 404.932, 193.000], ["M9", 404.932, 197.000], ["M9", 404.932, 201.000], ["M9", 404.932, 205.000],
  ["M9", 417.432, 239.000], ["M9", 417.432, 243.000], ["M9", 417.432, 247.000], ["M9", 417.432, 251.000], ["M9", 417.432, 255.000], ["M9", 411.182, 239.000], ["M9", 411.182, 243.000], ["M9", 411.182, 247.000], ["M9", 411.182, 251.000], ["M9", 411.182, 255.000], ["M9", 404.932, 239.000], ["M9", 404.932, 243.000], ["M9", 404.932, 247.000], ["M9", 404.932, 251.000], ["M9", 404.932, 255.000],
  ["M9", 467.432, 39.000], ["M9", 467.432, 43.000], ["M9", 467.432, 47.000], ["M9", 467.432, 51.000], ["M9", 467.432, 55.000], ["M9", 461.182, 39.000], ["M9", 461.182, 43.000], ["M9", 461.182, 47.000], ["M9", 461.182, 51.000], ["M9", 461.182, 55.000], ["M9", 454.932, 39.000], ["M9", 454.932, 43.000], ["M9", 454.932, 47.000], ["M9", 454.932, 51.000], ["M9", 454.932, 55.000],
  ["M9", 467.432, 89.000], ["M9", 467.432, 93.000], ["M9", 467.432, 97.000], ["M9", 467.432, 101.000], ["M9", 467.432, 105.000], ["M9", 461.182, 89.000], ["M9", 461.182, 93.000], ["M9", 461.182, 97.000], ["M9", 461.182, 101.000], ["M9", 461.182, 105.000], ["M9", 454.932, 89.000], ["M9", 454.932, 93.000], ["M9", 454.932, 97.000], ["M9", 454.932, 101.000], ["M9", 454.932, 105.000],
  ["M9", 467.432, 139.000], ["M9", 467.432, 143.000], ["M9", 467.432, 147.000], ["M9", 467.432, 151.000], ["M9", 467.432, 155.000], ["M9", 461.182, 139.000], ["M9", 461.182, 143.000], ["M9", 461.182, 147.000], ["M9", 461.182, 151.000], ["M9", 461.182, 155.000], ["M9", 454.932, 139.000], ["M9", 454.932, 143.000], ["M9", 454.932, 147.000], ["M9", 454.932, 151.000], ["M9", 454.932, 155.000],
  ["M9", 467.432, 189.000], ["M9", 467.432, 193.000], ["M9", 467.432, 197.000], ["M9", 467.432, 201.000], ["M9", 467.432, 205.000], ["M9", 461.182, 189.000], ["M9", 461.182, 193.000], ["M9", 461.182, 197.000], ["M9", 461.182, 201.000], ["M9", 461.182, 205.000], ["M9", 454.932, 189.000], ["M9", 454.932, 193.000], ["M9", 454.932, 197.000], ["M9", 454.932, 201.000], ["M9", 454.932, 205.000],
  ["M9", 467.432, 239.000], ["M9", 467.432, 243.000], ["M9", 467.432, 247.000], ["M9", 467.432, 251.000], ["M9", 467.432, 255.000], ["M9", 461.182, 239.000], ["M9", 461.182, 243.000], ["M9", 461.182, 247.000], ["M9", 461.182, 251.000], ["M9", 461.182, 255.000], ["M9", 454.932, 239.000], ["M9", 454.932, 243.000], ["M9", 454.932, 247.000], ["M9", 454.932, 251.000], ["M9", 454.932, 255.000],
  ["M9", 517.432, 39.000], ["M9", 517.432, 43.000], ["M9", 517.432, 47.000], ["M9", 517.432, 51.000], ["M9", 517.432, 55.000], ["M9", 511.182, 39.000], ["M9", 511.182, 43.000], ["M9", 511.182, 47.000], ["M9", 511.182, 51.000], ["M9", 511.182, 55.000], ["M9", 504.932, 39.000], ["M9", 504.932, 43.000], ["M9", 504.932, 47.000], ["M9", 504.932, 51.000], ["M9", 504.932, 55.000],
  ["M9", 517.432, 89.000], ["M9", 517.432, 93.000], ["M9", 517.432, 97.000], ["M9", 517.432, 101.000], ["M9", 517.432, 105.000], ["M9", 511.182, 89.000], ["M9", 511.182, 93.000], ["M9", 511.182, 97.000], ["M9", 511.182, 101.000], ["M9", 511.182, 105.000], ["M9", 504.932, 89.000], ["M9", 504.932, 93.000], ["M9", 504.932, 97.000], ["M9", 504.932, 101.000], ["M9", 504.932, 105.000],
  ["M9", 517.432, 139.000], ["M9", 517.432, 143.000], ["M9", 517.432, 147.000], ["M9", 517.432, 151.000], ["M9", 517.432, 155.000], ["M9", 511.182, 139.000], ["M9", 511.182, 143.000], ["M9", 511.182, 147.000], ["M9", 511.182, 151.000], ["M9", 511.182, 155.000], ["M9", 504.932, 139.000], ["M9", 504.932, 143.000], ["M9", 504.932, 147.000], ["M9", 504.932, 151.000], ["M9", 504.932, 155.000],
  ["M9", 517.432, 189.000], ["M9", 517.432, 193.000], ["M9", 517.432, 197.000], ["M9", 517.432, 201.000], ["M9", 517.432, 205.000], ["M9", 511.182, 189.000], ["M9", 511.182, 193.000], ["M9", 511.182, 197.000], ["M9", 511.182, 201.000], ["M9", 511.182, 205.000], ["M9", 504.932, 189.000], ["M9", 504.932, 193.000], ["M9", 504.932, 197.000], ["M9", 504.932, 201.000], ["M9", 504.932, 205.000],
  ["M9", 517.432, 239.000], ["M9", 517.432, 243.000], ["M9", 517.432, 247.000], ["M9", 517.432, 251.000], ["M9", 517.432, 255.000], ["M9", 511.182, 239.000], ["M9", 511.182, 243.000], ["M9", 511.182, 247.000], ["M9", 511.182, 251.000], ["M9", 511.182, 255.000], ["M9", 504.932, 239.000], ["M9", 504.932, 243.000], ["M9", 504.932, 247.000], ["M9", 504.932, 251.000], ["M9", 504.932, 255.000],
  ["M9", 567.432, 39.000], ["M9", 567.432, 43.000], ["M9", 567.432, 47.000], ["M9", 567.432, 51.000], ["M9", 567.432, 55.000], ["M9", 561.182, 39.000], ["M9", 561.182, 43.000], ["M9", 561.182, 47.000], ["M9", 561.182, 51.000], ["M9", 561.182, 55.000], ["M9", 554.932, 39.000], ["M9", 554.932, 43.000], ["M9", 554.932, 47.000], ["M9", 554.932, 51.000], ["M9", 554.932, 55.000],
  ["M9", 567.432, 89.000], ["M9", 567.432, 93.000], ["M9", 567.432, 97.000], ["M9", 567.432, 101.000], ["M9", 567.432, 105.000], ["M9", 561.182, 89.000], ["M9", 561.182, 93.000], ["M9", 561.182, 97.000], ["M9", 561.182, 101.000], ["M9", 561.182, 105.000], ["M9", 554.932, 89.000], ["M9", 554.932, 93.000], ["M9", 554.932, 97.000], ["M9", 554.932, 101.000], ["M9", 554.932, 105.000],
  ["M9", 567.432, 139.000], ["M9", 567.432, 143.000], ["M9", 567.432, 147.000], ["M9", 567.432, 151.000], ["M9", 567.432, 155.000], ["M9", 561.182, 139.000], ["M9", 561.182, 143.000], ["M9", 561.182, 147.000], ["M9", 561.182, 151.000], ["M9", 561.182, 155.000], ["M9", 554.932, 139.000], ["M9", 554.932, 143.000], ["M9", 554.932, 147.000], ["M9", 554.932, 151.000], ["M9", 554.932, 155.000],
  ["M9", 567.432, 189.000], ["M9", 567.432, 193.000], ["M9", 567.432, 197.000], ["M9", 567.432, 201.000], ["M9", 567.432, 205.000], ["M9", 561.182, 189.000], ["M9", 561.182, 193.000], ["M9", 561.182, 197.000], ["M9", 561.182, 201.000], ["M9", 561.182, 205.000], ["M9", 554.932, 189.000], ["M9", 554.932, 193.000], ["M9", 554.932, 197.000], ["M9", 554.932, 201.000], ["M9", 554.932, 205.000],
  ["M9", 567.432, 239.000], ["M9", 567.432, 243.000], ["M9", 567.432, 247.000], ["M9", 567.432, 251.000], ["M9", 567.432, 255.000], ["M9", 561.182, 239.000], ["M9", 561.182, 243.000], ["M9", 561.182, 247.000], ["M9", 561.182, 251.000], ["M9", 561.182, 255.000], ["M9", 554.932, 239.000], ["M9", 554.932, 243.000], ["M9", 554.932, 247.000], ["M9", 554.932, 251.000], ["M9", 554.932, 255.000],
]
# End of the bump feed points

# The ECO adds a gate and an inverter in room taken from fill cells, beside the drivers of the
# nets that they read, and reroutes only the nets whose pins changed
[frozen]
start = "build/bpu/8_final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]

# What the change needs: two cells, no other cell resized, moved or removed, and four nets
# routed (the two whose pins changed and the two new ones)
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4
