#!/usr/bin/env python3
# Writes the side-by-side bench of one unit: the current unit against a reference on the same inputs.
import argparse
import pathlib
import re
import sys

SUFFIX = "_rel13"
# driven by the bench's own sequences, not drawn each cycle
CONTROLS = {"clk", "rst_n", "test_enable"}


def header(path, module):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(r"\bmodule\s+" + module + r"\b(.*?)\)\s*;", text, re.DOTALL)
    if not match:
        sys.exit(f"make_bench: no module {module} in {path}")
    body = match.group(1)
    parameters = dict(re.findall(r"\bparameter\s+int\s+(\w+)\s*=\s*([^,)\s]+)", body))
    ports = []
    for direction, kind, dims, name in re.findall(
            r"\b(input|output|inout)\s+(\w+)?\s*((?:\[[^\]]*\]\s*)*)(\w+)\s*(?=[,)]|$)", body):
        if direction == "inout" or kind not in ("logic", ""):
            sys.exit(f"make_bench: port {name} of {module} is {direction} {kind}, which the bench cannot drive")
        ports.append((direction, re.sub(r"\s+", "", dims), name))
    if not ports:
        sys.exit(f"make_bench: no ports read from {module} in {path}")
    return parameters, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit")
    parser.add_argument("--current", required=True, help="the current unit's source")
    against = parser.add_mutually_exclusive_group(required=True)
    against.add_argument("--reference", help="release 1.3's copy")
    against.add_argument("--open", action="store_true",
                         help="a second instance of the current unit with test_enable tied to 1")
    parser.add_argument("--param", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    unit = args.unit

    parameters, ports = header(args.current, unit)
    current = [port for port in ports if port[2] != "test_enable"]
    if len(current) == len(ports):
        sys.exit(f"make_bench: {unit} has no test_enable port")

    # against release 1.3, the test enable is the only new port
    if args.reference:
        reference_parameters, reference_ports = header(args.reference, unit + SUFFIX)
        if current != reference_ports:
            changed = set(current) ^ set(reference_ports)
            sys.exit(f"make_bench: ports of {unit} differ from release 1.3's: {sorted(changed)}")
        if set(parameters) != set(reference_parameters):
            sys.exit(f"make_bench: parameters of {unit} differ from release 1.3's")
    for setting in args.param:
        name, value = setting.split("=", 1)
        if name not in parameters:
            sys.exit(f"make_bench: {unit} has no parameter {name}")
        parameters[name] = value

    inputs = [port for port in current if port[0] == "input" and port[2] not in CONTROLS]
    outputs = [port for port in current if port[0] == "output"]
    tag = "_".join([unit] + [f"{name}{value}" for name, value in sorted(parameters.items()) if
                             any(setting.startswith(name + "=") for setting in args.param)])

    # REFERENCE
    # Tied to 1, test_enable makes every ndp_clk_gate pass every edge, whatever its enable.
    if args.open:
        label, reference_module, source = "open", unit, "with the gates held open"
        reference_connections = [".test_enable(1'b1)"]
        title = f"// The current {unit} against itself with its clock gates held open, written by make_bench.py."
    else:
        label, reference_module, source = "reference", unit + SUFFIX, "release 1.3"
        reference_connections = []
        title = f"// Release 1.3's {unit} against the current one, written by make_bench.py."

    lines = []
    emit = lines.append
    emit(title)
    emit("module tb_gating;")
    emit("")
    emit("  timeunit 1ns;")
    emit("  timeprecision 1ps;")
    emit("")
    for name, value in parameters.items():
        emit(f"  localparam int {name} = {value};")
    emit(f"  localparam int CYCLES = {args.cycles};")
    emit("")
    emit("  // CLOCK, RESET AND TEST ENABLE")
    emit("  logic clk = 1'b0;")
    emit("  logic rst_n = 1'b0;")
    emit("  logic test_enable = 1'b0;")
    emit("")
    emit("  always #0.625 clk = ~clk;")
    emit("")
    emit("  // INPUTS")
    for _, dims, name in inputs:
        emit(f"  logic {dims + ' ' if dims else ''}{name};")
    emit("")
    emit("  // OUTPUTS OF BOTH")
    for _, dims, name in outputs:
        emit(f"  logic {dims + ' ' if dims else ''}{name}_{label}, {name}_current;")
    emit("")
    parameter_list = ", ".join(f".{name}({name})" for name in parameters)
    overrides = f" #({parameter_list})" if parameters else ""
    for instance, module, extra in ((label, reference_module, reference_connections),
                                    ("current", unit, [".test_enable"])):
        emit(f"  {module}{overrides} u_{instance} (")
        connections = [".clk", ".rst_n"] + extra
        connections += [f".{name}" for _, _, name in inputs]
        connections += [f".{name}({name}_{instance})" for _, _, name in outputs]
        emit(",\n".join(f"    {connection}" for connection in connections))
        emit("  );")
        emit("")
    emit("  // STIMULUS AND COMPARISON")
    emit("  // Inputs of up to 32 bits are drawn with a bit density that changes every 256 cycles, from")
    emit("  // none to seven in eight, so that idle stretches, rare and busy traffic all occur. Idle stretches")
    emit("  // let timers run out, which closes their gates. In half of those stretches only the low 2 to 10")
    emit("  // bits are drawn, so that addresses and indices also hit the few values that a unit decodes.")
    emit("  // Wider inputs are uniform.")
    emit("  int cycle = 0;")
    emit("  int passed = 0;")
    emit("  int failed = 0;")
    emit("  int reset_cycles = 4;")
    emit("  int test_cycles = 0;")
    emit("  int density = 3;")
    emit("  int span = 32;")
    emit("  bit test_low = $test$plusargs(\"test_enable_low\");   // scan and test mode held off")
    emit("")
    emit("  function automatic logic [31:0] shaped();")
    emit("    logic [31:0] first = $urandom;")
    emit("    logic [31:0] second = $urandom;")
    emit("    logic [31:0] third = $urandom;")
    emit("    logic [31:0] low = span < 32 ? (32'd1 << span) - 32'd1 : '1;")
    emit("    case (density)")
    emit("      0: return '0;")
    emit("      1: return first & second & third & low;")
    emit("      2: return first & second & low;")
    emit("      3: return first & low;")
    emit("      4: return (first | second) & low;")
    emit("      default: return (first | second | third) & low;")
    emit("    endcase")
    emit("  endfunction")
    emit("")
    emit("  task automatic draw_inputs();")
    for _, _, name in inputs:
        emit(f"    if ($bits({name}) <= 32) {name} = shaped();")
        emit(f"    else if (!std::randomize({name})) $fatal(1, \"randomize failed\");")
    emit("  endtask")
    emit("")
    emit("  task automatic compare();")
    emit("    int misses = 0;")
    for _, _, name in outputs:
        emit(f"    if ({name}_{label} !== {name}_current) begin")
        emit("      misses++;")
        emit("      if (failed < 10)")
        emit(f"        $display(\"FAIL cycle %0d: {name} is %h, {source} gives %h\", cycle, "
             f"{name}_current, {name}_{label});")
        emit("    end")
    emit("    if (misses == 0) passed++;")
    emit("    else failed++;")
    emit("  endtask")
    emit("")
    emit("  initial begin")
    emit(f"    $assertoff(0, tb_gating);")
    emit("    draw_inputs();")
    emit("    repeat (CYCLES) begin")
    emit("      @(negedge clk);")
    emit("      cycle++;")
    emit("      if (cycle % 256 == 0) begin")
    emit("        density = $urandom_range(0, 5);")
    emit("        span = $urandom_range(1) ? 32 : $urandom_range(2, 10);")
    emit("      end")
    emit("      if (reset_cycles > 0) reset_cycles--;")
    emit("      else if ($urandom_range(199) == 0) reset_cycles = $urandom_range(1, 3);")
    emit("      rst_n = reset_cycles == 0;")
    emit("      if (test_cycles > 0) test_cycles--;")
    emit("      else if (!test_low && $urandom_range(63) == 0) test_cycles = $urandom_range(1, 8);")
    emit("      test_enable = test_cycles != 0;")
    emit("      draw_inputs();")
    emit("      #0.3;")
    emit("      compare();")
    emit("    end")
    emit(f"    $display(\"{tag}: %0d passed, %0d failed\", passed, failed);")
    emit("    $finish;")
    emit("  end")
    emit("")
    emit("endmodule")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
