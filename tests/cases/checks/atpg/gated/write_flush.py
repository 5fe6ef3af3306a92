#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

INPUTS = (["rst_n", "trst_n"], ["tck", "tms", "tdi"], ["test_en"], ["clk", "adc_clk"],
          ["spi_sck", "spi_cs_n", "spi_mosi"], [f"adc_a_data[{bit}]" for bit in range(9, -1, -1)],
          [f"adc_b_data[{bit}]" for bit in range(9, -1, -1)])
OUTPUTS = (["tdo"], [f"out_data[{bit}]" for bit in range(7, -1, -1)], ["out_valid", "out_clk", "lock", "irq", "spi_miso"])
SCAN_INS = ["adc_a_data[0]", "adc_a_data[1]"]
SCAN_OUTS = ["out_data[0]", "out_data[1]"]
CONSTANT_STROBES = {"tdo": "Z", "spi_miso": "Z", "out_clk": "L", "irq": "L",
                    **{f"out_data[{bit}]": "L" for bit in range(2, 8)}}


def row(levels, strobes):
    groups = [("".join(levels.get(pin, "0") for pin in group)) for group in INPUTS]
    outputs = [("".join(strobes.get(pin, "X") for pin in group)) for group in OUTPUTS]
    return " ".join(groups) + "  " + " ".join(outputs)


def main():
    parser = argparse.ArgumentParser(description="Write the scan flush file of the small gated chip.")
    parser.add_argument("--length", type=int, required=True, help="flops in the longest chain")
    parser.add_argument("--extra", type=int, default=16, help="shifts past the longest chain")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    lines = ["# Scan entry through the test-mode register and a 0011 flush of both chains of the small gated chip",
             "# strobes: L low, H high, Z released (high impedance, no pull-up), X not compared",
             "period 40.0000", "strobe 15.0000", "pulse tck 20.0000 40.0000", "pulse clk 20.0000 40.0000",
             "pulse adc_clk 20.0000 40.0000", "inputs " + " ".join(pin for group in INPUTS for pin in group),
             "outputs " + " ".join(pin for group in OUTPUTS for pin in group), "vectors"]
    held = {"rst_n": "1", "trst_n": "1", "spi_cs_n": "1"}

    lines.append("# reset: rst_n and trst_n low, clk and adc_clk running")
    lines += [row({**held, "rst_n": "0", "trst_n": "0", "clk": "1", "adc_clk": "1"}, CONSTANT_STROBES)] * 4
    lines.append("# stop clk and adc_clk, release rst_n and trst_n")
    lines += [row(held, CONSTANT_STROBES)] * 2
    lines.append("# SCAN_MODE = 1")
    lines.append(row({**held, "tdi": "1", "tck": "1"}, CONSTANT_STROBES))
    lines.append(row(held, CONSTANT_STROBES))
    lines.append("# test_en high")
    lines += [row({**held, "test_en": "1"}, CONSTANT_STROBES)] * 2

    shifts = arguments.length + arguments.extra
    lines.append(f"# 0011 flush, {shifts} shifts; chain c enters on its scan input and leaves on out_data[c]")
    bits = ["0", "0", "1", "1"]
    for shift in range(shifts):
        levels = {**held, "test_en": "1", "clk": "1", "adc_clk": "1"}
        strobes = dict(CONSTANT_STROBES)
        for scan_in, scan_out in zip(SCAN_INS, SCAN_OUTS):
            levels[scan_in] = bits[shift % 4]
            if shift >= arguments.length:
                strobes[scan_out] = "H" if bits[(shift - arguments.length) % 4] == "1" else "L"
        lines.append(row(levels, strobes))

    lines.append("# leave: test_en low, trst_n pulse, rst_n pulse")
    lines.append(row(held, {}))
    lines.append(row({**held, "trst_n": "0"}, {}))
    lines.append(row(held, {}))
    lines.append(row({**held, "rst_n": "0"}, {}))
    lines.append(row(held, {}))
    lines.append("end")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"wrote {arguments.output}: {shifts} flush shifts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
