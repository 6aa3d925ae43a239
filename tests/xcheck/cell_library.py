import argparse
import pathlib
import re
import sys

COMBINATIONAL = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
MACROS = ["fakeram_256x128.v", "fakeram_256x64.v", "fakeram7_256x32.v"]
# The kit has models only for its RVT cells (suffix _R). The LVT and SLVT cells have the same
# functions and pins, so renamed copies of the RVT models stand in for them.
FLAVOURS = ["L", "SL"]
HEADER = re.compile(r"^module (\w+)_ASAP7_75t_R \(([^)]*)\);", re.M)

# Every flip-flop and latch output is delayed by 20 ps. The clock tree has no delay in this
# simulation, so without it a register behind more buffers could see the new value of a register
# behind fewer ones at the same edge.
OUTPUT_DELAY = "0.02"


def kit_registers(text, flavour):
    lines = ["`timescale 1ns/1ps", ""]
    for match in HEADER.finditer(text):
        cell = match.group(1)
        ports = [port.strip() for port in match.group(2).split(",")]
        output, inputs = ports[0], ports[1:]
        delay = "" if output == "GCLK" else f"#{OUTPUT_DELAY} "
        connections = ", ".join(f".{port}({port})" for port in inputs)
        lines += [
            f"module {cell}_ASAP7_75t_{flavour} ({', '.join(ports)});",
            f"  output {output};",
            f"  input {', '.join(inputs)};",
            "  wire cell_output;",
            "",
            f"  {cell}_ASAP7_75t_R model (.{output}(cell_output), {connections});",
            f"  assign {delay}{output} = cell_output;",
            "endmodule",
            "",
        ]
    return "\n".join(lines)


# Verilator builds the kit's register models, and any output delay, into far more code than the
# whole netlist, so it gets plain models of the scan flip-flop, the flip-flop and the clock gate.
# Their outputs change by nonblocking assignment, after every register on the zero-delay clock
# tree has sampled. A netlist with any other register cannot be built.
BEHAVIOR = {
    "SDFH": "always @(posedge CLK)\n    QN <= SE ? ~SI : ~D;",
    "DFFHQN": "always @(posedge CLK)\n    QN <= ~D;",
    "ICG": "always @*\n    if (!CLK)\n      enable = ENA | SE;\n\n  assign GCLK = CLK & enable;",
}


def behavioral_registers(text, flavour):
    lines = ["`timescale 1ns/1ps", ""]
    for match in HEADER.finditer(text):
        cell = match.group(1)
        ports = [port.strip() for port in match.group(2).split(",")]
        kind = re.match(r"[A-Z]+", cell).group(0)
        if kind not in BEHAVIOR:
            continue
        lines += [
            f"module {cell}_ASAP7_75t_{flavour} ({', '.join(ports)});",
            f"  output {ports[0]};",
            f"  input {', '.join(ports[1:])};",
            f"  reg {'enable' if kind == 'ICG' else ports[0]};",
            "",
            f"  {BEHAVIOR[kind]}",
            "endmodule",
            "",
        ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", type=pathlib.Path, help="platforms/asap7/verilog of the kit")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--registers", choices=["kit", "behavioral"], default="kit")
    arguments = parser.parse_args()

    stdcell = arguments.kit / "stdcell"
    sources = [stdcell / name for name in COMBINATIONAL + [SEQUENTIAL]] + [arguments.kit / name for name in MACROS]
    for source in sources:
        if not source.is_file():
            sys.exit(f"kit model {source} is missing")
    arguments.output.mkdir(parents=True, exist_ok=True)
    written = []

    for flavour in FLAVOURS:
        for name in COMBINATIONAL:
            text = (stdcell / name).read_text()
            target = arguments.output / f"{flavour}_{name}"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            written.append(target)

        text = (stdcell / SEQUENTIAL).read_text()
        target = arguments.output / f"{flavour}_registers.v"
        if arguments.registers == "kit":
            target.write_text(kit_registers(text, flavour))
        else:
            target.write_text(behavioral_registers(text, flavour))
        written.append(target)

    # the RVT cells that the power recovery brings in use the kit's models as they are
    written += [stdcell / name for name in COMBINATIONAL]
    if arguments.registers == "kit":
        written.append(stdcell / SEQUENTIAL)

    # icarus cannot parse the placeholder specify blocks of the SRAM models (an edge path with no
    # data source), so they are left out.
    for name in MACROS:
        text = (arguments.kit / name).read_text()
        target = arguments.output / name
        target.write_text(re.sub(r"^\s*specify.*?endspecify", "", text, flags=re.S | re.M))
        written.append(target)

    print("\n".join(str(path) for path in written))


if __name__ == "__main__":
    main()
