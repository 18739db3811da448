#!/usr/bin/env python3
# ============================================================================
# preamble.py : correlator preamble generator and ROM writer
# ============================================================================

import argparse
import pathlib

import numpy as np

# ----------------------------------------------------------------------------
# Parameters
# ----------------------------------------------------------------------------

LENGTH = 64
SUBCARRIER_USE = 0.70
SEED = 1
FIRST_STEP = 2 * np.pi / 8
LAST_STEP = 2 * np.pi / 256
FULL_SCALE = 127

ROM_PATH = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "rxfe_preamble_rom.sv"


def used_subcarriers():
    upper = int(np.ceil(SUBCARRIER_USE * LENGTH / 2))
    lower = int(np.floor(SUBCARRIER_USE * LENGTH / 2))
    return list(range(0, upper + 1)) + list(range(LENGTH - lower, LENGTH))


def magnitude_sum(phases, carriers):
    spectrum = np.zeros(LENGTH, dtype=complex)
    spectrum[carriers] = np.exp(1j * phases)
    return np.abs(np.fft.ifft(spectrum)).sum()


def optimize_phases():
    carriers = used_subcarriers()
    rng = np.random.default_rng(SEED)
    phases = rng.uniform(0.0, 2 * np.pi, len(carriers))
    best = magnitude_sum(phases, carriers)

    # Greedy scan, one carrier at a time, step halved after each pass
    step = FIRST_STEP
    while step >= LAST_STEP:
        count = int(round(2 * np.pi / step))
        for index in range(len(carriers)):
            start = phases[index]
            for m in range(1, count):
                trial = phases.copy()
                trial[index] = np.mod(start + m * step, 2 * np.pi)
                value = magnitude_sum(trial, carriers)
                if value > best:
                    best = value
                    phases = trial
        step /= 2
    return carriers, phases


def quantized_preamble():
    carriers, phases = optimize_phases()
    spectrum = np.zeros(LENGTH, dtype=complex)
    spectrum[carriers] = np.exp(1j * phases)
    waveform = np.fft.ifft(spectrum)

    # Largest component maps to full scale, rounded half away from zero
    peak = max(np.abs(waveform.real).max(), np.abs(waveform.imag).max())
    scaled = waveform * FULL_SCALE / peak
    real = (np.sign(scaled.real) * np.floor(np.abs(scaled.real) + 0.5)).astype(int)
    imag = (np.sign(scaled.imag) * np.floor(np.abs(scaled.imag) + 0.5)).astype(int)
    return real, imag


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def rom_text(real, imag):
    rule = "// " + "=" * 76
    lines = [
        rule,
        "// rxfe_preamble_rom.sv : preamble table, written by model/preamble.py",
        rule,
        "",
        "module rxfe_preamble_rom (",
        "  input  logic [5:0]        index,",
        "  output logic signed [7:0] sample_i,",
        "  output logic signed [7:0] sample_q",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for n in range(LENGTH):
        value_i = f"-8'sd{-real[n]}" if real[n] < 0 else f"8'sd{real[n]}"
        value_q = f"-8'sd{-imag[n]}" if imag[n] < 0 else f"8'sd{imag[n]}"
        lines.append(
            f"      6'd{n:<2} : begin sample_i = {value_i + ';':<10} sample_q = {value_q + ';':<10} end"
        )
    lines += [
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def table_text(real, imag):
    columns = 4
    rows = LENGTH // columns
    rule = "  ".join(["====  =====  ====="] * columns)
    head = "  ".join(["n     I      Q    "] * columns)
    lines = [rule, head.rstrip(), rule]
    for row in range(rows):
        cells = []
        for column in range(columns):
            n = column * rows + row
            cells.append(f"{n:<4}  {real[n]:>5}  {imag[n]:>5}")
        lines.append("  ".join(cells))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", action="store_true", help="print the table for the specification")
    parser.add_argument("--rom", type=pathlib.Path, default=ROM_PATH, help="ROM file to write")
    args = parser.parse_args()

    real, imag = quantized_preamble()
    energy = int((real ** 2 + imag ** 2).sum())
    if args.table:
        print(table_text(real, imag))
        print(f"E_s = {energy}")
        return
    args.rom.write_text(rom_text(real, imag))
    print(f"wrote {args.rom}, E_s = {energy}")


if __name__ == "__main__":
    main()
