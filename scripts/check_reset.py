# Reset check in four states

import argparse
import json
import pathlib
import re
import sys

from check_scan import CLOCK_GATE_MODEL

TOP_OUTPUTS = ["fetch_ready", "upd_ready", "pred_valid", "axi_awready", "axi_wready", "axi_arready", "axi_bvalid",
               "axi_rvalid", "axi_phase", "sensor_alarm"]
BANK_OUTPUTS = ["rs_valid", "up_credit", "fill_done", "stall_req", "init_done"]
BANKS = 8
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
MUST_RISE = ["fetch_ready", "upd_ready", "pred_valid", "axi_bvalid", "axi_rvalid", "init_done"]

# Cycles of the run. Both resets are asserted from the start, then each alone once in traffic.
ACT_CYCLES = 8
POWER_ON_CYCLES = 32
CORE_RESET_AT = 900
AXI_RESET_AT = 1500
RESET_CYCLES = 12
RUN_CYCLES = 2200


# Registers of release 1.5's held alarm, checked where the RTL declares them
HELD_ALARM = ["alarm_held", "alarm_clear_seen", "u_registers.alarm_clear"]


def monitored(rtl=()):
    names = list(TOP_OUTPUTS)
    text = "\n".join(pathlib.Path(path).read_text() for path in rtl)
    names += [name for name in HELD_ALARM if re.search(rf"\blogic\s+{re.escape(name.split('.')[-1])}\b", text)]
    for bank in range(BANKS):
        names += [f"u_bank{bank}.{output}" for output in BANK_OUTPUTS]
    return names


def write_bench(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    names = monitored(args.rtl)
    early = "\n".join(f"        if ($isunknown(dut.{name})) early[{index}]++;" for index, name in enumerate(names))
    checks = "\n".join(
        f"        if ($isunknown(dut.{name})) begin unknown[{index}]++; if (first[{index}] < 0) first[{index}] = cycle; end\n"
        f"        if (dut.{name} === 1'b1) high[{index}]++;"
        for index, name in enumerate(names))
    results = "\n".join(
        f'    $display("xcheck: %s unknown in %0d cycles, first at %0d, high in %0d, unknown before reset in %0d", '
        f'"{name}", unknown[{index}], first[{index}], high[{index}], early[{index}]);'
        for index, name in enumerate(names))
    bench = f"""// Reset bench in four states
`timescale 1ns/1ps

module reset_xcheck_tb;
  localparam int SIGNALS = {len(names)};
  logic clk = 1'b0;
  logic rst_n, axi_rst_n;
  logic fetch_valid, upd_valid, scan_en;
  logic [49:0] fetch_addr;
  logic [71:0] upd_data;
  logic axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready;
  logic [11:0] axi_awaddr, axi_araddr;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic [15:0] scan_in;
  wire fetch_ready, pred_valid, upd_ready, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire axi_phase, sensor_alarm;
  wire [7:0] pred_taken;
  wire [175:0] pred_meta;
  wire [1:0] axi_bresp, axi_rresp;
  wire [31:0] axi_rdata;
  wire [15:0] scan_out;
  int unknown [SIGNALS];
  int first [SIGNALS];
  int high [SIGNALS];
  int early [SIGNALS];
  int checked;

  bpu dut (.*);

  always #0.588 clk = ~clk;

  // Pick a register offset or, now and then, any address
  function automatic logic [11:0] register_address();
    return ($urandom % 8 == 0) ? 12'($urandom) : 12'(4 * ($urandom % 6));
  endfunction

  // Random traffic on every input but scan, which stays off
  task automatic drive_inputs();
    fetch_valid = $urandom % 4 != 0;
    fetch_addr = {{$urandom, $urandom}};
    upd_valid = $urandom % 3 == 0;
    upd_data = {{$urandom, $urandom, $urandom}};
    axi_awvalid = $urandom % 4 == 0;
    axi_wvalid = axi_awvalid | ($urandom % 8 == 0);
    axi_awaddr = register_address();
    axi_wdata = $urandom;
    axi_wstrb = $urandom;
    axi_bready = $urandom % 2;
    axi_arvalid = $urandom % 4 == 0;
    axi_araddr = register_address();
    axi_rready = $urandom % 2;
    if ($urandom % 64 == 0) droop_sensor_model::droop_level = $urandom % 16;
  endtask

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    foreach (unknown[index]) begin
      unknown[index] = 0;
      first[index] = -1;
      high[index] = 0;
      early[index] = 0;
    end
    for (int cycle = 0; cycle < {RUN_CYCLES}; cycle++) begin
      // Change the inputs after the falling edge
      @(negedge clk);
      drive_inputs();
      rst_n = !(cycle < {POWER_ON_CYCLES} || (cycle >= {CORE_RESET_AT} && cycle < {CORE_RESET_AT + RESET_CYCLES}));
      axi_rst_n = !(cycle < {POWER_ON_CYCLES} || (cycle >= {AXI_RESET_AT} && cycle < {AXI_RESET_AT + RESET_CYCLES}));
      if (cycle % 500 == 0) $display("xcheck: cycle %0d of {RUN_CYCLES}", cycle);

      // Look at the outputs just before the rising edge, once the power-on reset has acted
      #0.5;
      if (cycle < {ACT_CYCLES}) begin
{early}
      end else begin
        checked++;
{checks}
      end
    end
{results}
    $display("xcheck: %0d cycles checked", checked);
    $finish;
  end
endmodule
"""
    (out / "reset_xcheck_tb.sv").write_text(bench)
    (out / "clock_gate.v").write_text("// Clock gate model\n" + CLOCK_GATE_MODEL.format(name=CLOCK_GATE))
    files = [str(pathlib.Path(path).resolve()) for path in args.rtl]
    files += [str((out / "clock_gate.v").resolve()), str((out / "reset_xcheck_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    (out / "signals.json").write_text(json.dumps({"signals": names, "cycles": RUN_CYCLES - ACT_CYCLES}))
    print(f"bench: {len(names)} outputs checked from cycle {ACT_CYCLES} of {RUN_CYCLES}, written to {out}", flush=True)


def judge(args):
    out = pathlib.Path(args.out)
    try:
        setup = json.loads((out / "signals.json").read_text())
        log = pathlib.Path(args.log).read_text(errors="replace")
    except (OSError, ValueError) as error:
        print(f"check_reset: cannot read the run: {error}")
        return 0, 1
    found = {}
    pattern = r"^xcheck: (\S+) unknown in (\d+) cycles, first at (-?\d+), high in (\d+), unknown before reset in (\d+)$"
    for name, *counts in re.findall(pattern, log, re.M):
        found[name] = [int(count) for count in counts]
    checked = re.search(r"^xcheck: (\d+) cycles checked$", log, re.M)
    passed = failed = 0
    if not checked or int(checked.group(1)) != setup["cycles"]:
        print(f"FAIL  run: the simulation did not check all {setup['cycles']} cycles", flush=True)
        failed += 1
    for name in setup["signals"]:
        if name not in found:
            print(f"FAIL  {name}: no result in the log", flush=True)
            failed += 1
            continue
        unknown, first, high, early = found[name]
        if unknown:
            print(f"FAIL  {name}: unknown in {unknown} cycles, first at cycle {first}", flush=True)
            failed += 1
        elif name.split(".")[-1] in MUST_RISE and not high:
            print(f"FAIL  {name}: never high, so the traffic did not reach it", flush=True)
            failed += 1
        else:
            print(f"PASS  {name}: known in every checked cycle, high in {high}", flush=True)
            passed += 1

    # A run that starts from known values proves nothing
    started_unknown = sum(1 for counts in found.values() if counts[3])
    if not started_unknown:
        print("FAIL  start: no output was unknown before the reset acted", flush=True)
        failed += 1
    else:
        print(f"PASS  start: {started_unknown} outputs were unknown before the reset acted", flush=True)
        passed += 1
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--out", required=True)
    bench.add_argument("--rtl", nargs="+", required=True)
    result = commands.add_parser("judge")
    result.add_argument("--out", required=True)
    result.add_argument("--log", required=True)
    args = parser.parse_args()
    if args.command == "bench":
        write_bench(args)
        return
    passed, failed = judge(args)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
