#!/usr/bin/env python3
# ============================================================================
# reciprocal_table.py : writes the detector's reciprocal table RTL
# ============================================================================

from pathlib import Path

OUTPUT = Path(__file__).resolve().parent.parent / "rtl" / "rxfe_detector_reciprocal.sv"


def value(index):
    # round(2^24 / (257 + 2 index)), half up
    return (2**25 // (257 + 2 * index) + 1) // 2


def main():
    lines = [
        "// " + "=" * 76,
        "// rxfe_detector_reciprocal.sv : noise-pass reciprocal table (model/reciprocal_table.py)",
        "// " + "=" * 76,
        "",
        "module rxfe_detector_reciprocal (",
        "  input  logic [6:0]  index,",
        "  output logic [15:0] value",
        ");",
        "",
        "  // round(2^24 / (257 + 2 index))",
        "  always_comb begin",
        "    case (index)",
    ]
    for index in range(128):
        lines.append(f"      7'd{index:<3} : value = 16'd{value(index)};")
    lines += ["    endcase", "  end", "", "endmodule"]
    OUTPUT.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
