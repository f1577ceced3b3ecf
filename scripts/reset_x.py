import argparse
import glob
import json
import os
import re
import sys

import netlist
import scan_chains

# Minimum assertion of rst_n and the register stages between rst_n and the flops, as the interface
# specification gives them under Reset. Outputs come straight from flops, so they must be known from
# cycle DEPTH + 1, counting from the first cycle with rst_n low.
RESET = {
    "acu_slice": {"cycles": 2, "depth": 1},
    "acu_top": {"cycles": 4, "depth": 3},
}

TESTBENCH = """`timescale 1ns/1ps
module reset_x_tb;
{imports}
  localparam int RESET_CYCLES = {reset_cycles};
  localparam int FIRST_KNOWN = {first_known};
  localparam int RUN_CYCLES = {run_cycles};
  localparam int SHIFT_CYCLES = {shift_cycles};
  localparam realtime HALF_PERIOD = {half_period}ns;

{declarations}
  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  {top} dut (
{connections}
  );

  always #(HALF_PERIOD) clk_core = ~clk_core;

  // SAMPLES
  // Outputs are sampled at the falling edge, before the inputs of the same cycle are driven.
  int unknown [string];
  int nonzero [string];
  int samples [string];
  int scan_unknown [int];
  int scan_first [int];
  int failed;

  task automatic control(string name, logic value);
    samples[name]++;
    if ($isunknown(value)) unknown[name]++;
  endtask

  task automatic data(string name, logic [1023:0] value);
    samples[name]++;
    if ($isunknown(value)) unknown[name]++;
    else if (value != 0) nonzero[name]++;
  endtask

  task automatic functional_outputs();
{control_samples}
{data_samples}
  endtask

  task automatic scan_outputs(string name, int shifted);
    for (int bit_index = 0; bit_index < $bits(scan_out); bit_index++) begin
      samples[name]++;
      if ($isunknown(scan_out[bit_index])) begin
        unknown[name]++;
        if (name == "unload" && !scan_unknown.exists(bit_index)) scan_first[bit_index] = shifted;
        if (name == "unload") scan_unknown[bit_index]++;
      end
    end
  endtask

  // SEQUENCE
  // A few cycles from the unknown start, rst_n low for exactly the minimum, and idle inputs in
  // functional mode. Then a shift unloads the state that reset left, and a second one the zeros
  // shifted in behind it.
  initial begin
{initial_counts}
    repeat (3) @(negedge clk_core);
    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk_core);
      if (cycle >= FIRST_KNOWN) functional_outputs();
      rst_n = cycle >= RESET_CYCLES;
    end
    scan_en = 1'b1;
    for (int shifted = 0; shifted < 2 * SHIFT_CYCLES; shifted++) begin
      @(negedge clk_core);
      scan_outputs(shifted < SHIFT_CYCLES ? "unload" : "scan_out", shifted);
    end
    report();
    $finish;
  end

  task automatic line(string name, string title, string kind);
    string verdict = (unknown[name] == 0 && nonzero[name] == 0 && samples[name] > 0) ? "PASS" : "FAIL";
    if (kind == "data")
      $display("reset_x {label} %s  unknown in %0d, not zero in %0d of %0d cycles  %s",
               title, unknown[name], nonzero[name], samples[name], verdict);
    else if (kind == "unload") begin
      verdict = "INFO";
      $display("reset_x {label} %s  unknown in %0d of %0d samples, the flops that reset leaves unknown  %s",
               title, unknown[name], samples[name], verdict);
    end
    else
      $display("reset_x {label} %s  unknown in %0d of %0d %s  %s",
               title, unknown[name], samples[name], kind == "control" ? "cycles" : "samples", verdict);
    if (verdict == "FAIL") failed++;
  endtask

  task automatic report();
{control_lines}
{data_lines}
    line("unload", "{unload_title}", "unload");
    foreach (scan_unknown[bit_index])
      $display("reset_x {label} scan_out[%0d] unknown in %0d of %0d unload shifts, first after %0d",
               bit_index, scan_unknown[bit_index], SHIFT_CYCLES, scan_first[bit_index]);
    line("scan_out", "{scan_title}", "shift");
    if (failed != 0) begin
      $display("reset_x {label}: FAIL, %0d outputs unknown or not zero after reset", failed);
      $error("outputs unknown after reset");
    end
    else
      $display("reset_x {label}: PASS");
  endtask

endmodule
"""


def rtl_ports(level, design):
    """[(name, direction, width text)] from the RTL header of the level, and the RTL files."""
    with open(design) as handle:
        patterns = json.load(handle)["files"]
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise netlist.NetlistError(f"{design} names {pattern}, which matches nothing")
        files.extend(found)

    header = None
    for path in files:
        with open(path) as handle:
            match = re.search(rf"^module\s+{level}\b.*?\)\s*;", handle.read(), re.M | re.S)
        if match:
            header = match.group()
            break
    if header is None:
        raise netlist.NetlistError(f"no module {level} in the files of {design}")
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", header, re.M)
    if not ports:
        raise netlist.NetlistError(f"no ports read from the header of {level}")
    return [(name, direction, width) for direction, width, name in ports], files


def title(name, kind):
    return f"{name:<16} {kind:<7}"


def netlist_ports(module):
    ports = []
    for port in module.ports:
        span = module.ranges.get(port)
        ports.append((port, module.directions[port], f"[{span[0]}:{span[1]}]" if span else ""))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(RESET))
    parser.add_argument("--netlist", action="append", help="the level's netlist, and the slice's at the top; without it the RTL")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--macros", required=True, nargs="+", help="register file models")
    parser.add_argument("--out", required=True, help="folder for the testbench")
    parser.add_argument("--period", type=float, default=1.25, help="clock period in ns")
    parser.add_argument("--run", type=int, default=64, help="idle cycles after the reset")
    parser.add_argument("--design", help="design description for the RTL, designs/LEVEL.json by default")
    arguments = parser.parse_args()

    label = f"{arguments.level} {'netlist' if arguments.netlist else 'rtl'}"
    try:
        if arguments.netlist:
            modules = netlist.read(arguments.netlist)
            if arguments.level not in modules:
                raise netlist.NetlistError(f"no module {arguments.level} in {arguments.netlist}")
            ports = netlist_ports(modules[arguments.level])
            chains = scan_chains.trace(arguments.level, modules, netlist.cell_outputs([arguments.cells]))
            shift_cycles = max(chain.flops for chain in chains.values()) + 2
            sources = arguments.netlist
        else:
            ports, sources = rtl_ports(arguments.level, arguments.design or f"designs/{arguments.level}.json")
            shift_cycles = 8
    except (OSError, netlist.NetlistError) as error:
        print(f"reset_x {label} ERROR {error}")
        return 2

    outputs = [name for name, direction, _ in ports if direction == "output"]
    control = [name for name in outputs if name.endswith(("_valid", "_credit"))]
    data = [name for name in outputs if name.endswith("_data")]
    other = sorted(set(outputs) - set(control) - set(data) - {"scan_out"})
    if other or "scan_out" not in outputs or not control or not data:
        print(f"reset_x {label} ERROR outputs that are neither control, data nor scan_out: {other}")
        return 2

    driven = {"clk_core", "rst_n", "scan_en"}
    declarations = []
    for name, direction, width in ports:
        if name in driven:
            continue
        kind = "wire" if direction == "output" else "logic"
        value = "" if direction == "output" else " = '0"
        declarations.append(f"  {kind} {width + ' ' if width else ''}{name}{value};")

    setting = RESET[arguments.level]
    text = TESTBENCH.format(
        imports="" if arguments.netlist else "  import acu_pkg::*;\n",
        reset_cycles=setting["cycles"],
        first_known=setting["depth"] + 1,
        run_cycles=arguments.run,
        shift_cycles=shift_cycles,
        half_period=arguments.period / 2,
        declarations="\n".join(declarations),
        top=arguments.level,
        connections=",\n".join(f"    .{name} ({name})" for name, _, _ in ports),
        control_samples="\n".join(f'    control("{name}", {name});' for name in control),
        data_samples="\n".join(f'    data("{name}", {name});' for name in data),
        control_lines="\n".join(f'    line("{name}", "{title(name, "control")}", "control");' for name in control),
        data_lines="\n".join(f'    line("{name}", "{title(name, "data")}", "data");' for name in data),
        unload_title=title("scan_out", "unload"),
        scan_title=title("scan_out", "shift"),
        label=label,
        initial_counts="\n".join(f'    unknown["{name}"] = 0; nonzero["{name}"] = 0; samples["{name}"] = 0;'
                                 for name in [*control, *data, "unload", "scan_out"]),
    )

    os.makedirs(arguments.out, exist_ok=True)
    testbench = os.path.join(arguments.out, "reset_x_tb.sv")
    with open(testbench, "w") as handle:
        handle.write(text)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for path in [arguments.cells, *arguments.macros, *sources, testbench]:
            handle.write(os.path.abspath(path) + "\n")
    print(f"reset_x {label}: rst_n low for {setting['cycles']} cycles, outputs checked from cycle "
          f"{setting['depth'] + 1} for {arguments.run + setting['cycles'] - setting['depth'] - 1} cycles, "
          f"then twice {shift_cycles} shifts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
