# ------------------------------------------------------------------
# test_survivors.py : twin simulations of surviving mutants
# ------------------------------------------------------------------
import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "survivors"
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SEEDS = (1, 2, 3)
CYCLES = 150000

# ------------------------------------------------------------------
# Changes, as the sign-off run 35 mutant table states them
# ------------------------------------------------------------------
# name: (RTL file, module, bench, text, replacement, expected outcome)
CHANGES = {
    "mutant20_acc_i_high_never_reset": (
        "rtl/demod.sv", "demod", "demod_twin_tb",
        "      acc_q_low  <= '0;\n      acc_i_high <= '0;\n      acc_q_high <= '0;\n      carry_i    <= '0;\n",
        "      acc_q_low  <= '0;\n      acc_q_high <= '0;\n      carry_i    <= '0;\n",
        "TWIN SAME"),
    "mutant25_acc_q_low_hold_bit15": (
        "rtl/demod.sv", "demod", "demod_twin_tb",
        "          acc_q_low <= low_sum_q[17:0];\n        end\n",
        "          acc_q_low <= low_sum_q[17:0];\n        end else begin\n          acc_q_low[15] <= 1'b0;\n        end\n",
        "TWIN SAME"),
    "control_acc_q_low_sum_bit15": (
        "rtl/demod.sv", "demod", "demod_twin_tb",
        "          acc_q_low <= low_sum_q[17:0];\n",
        "          acc_q_low <= low_sum_q[17:0] & ~18'h08000;\n",
        "TWIN DIFFERENT"),
    "mutant16_read_enable_in_writes": (
        "rtl/sram_wave.sv", "sram_wave", "playback_twin_tb",
        "    .A_REN       (enable & ~write),\n",
        "    .A_REN       (enable),\n",
        "TWIN SAME"),
    "control_read_enable_off": (
        "rtl/sram_wave.sv", "sram_wave", "playback_twin_tb",
        "    .A_REN       (enable & ~write),\n",
        "    .A_REN       (1'b0),\n",
        "TWIN DIFFERENT"),
}

# Partition survivors, as the sign-off mutant table of hpd_part states them
CHANGES.update({
    "part_mutant100_fetch_busy_held": (
        "rtl/playback.sv", "playback", "playback_pass_twin_tb",
        "        // Buffer words 0 and 1 are valid once a reload has landed\n",
        "        if (e == 2) begin\n          fetch_busy <= 1'b1;\n        end\n\n"
        "        // Buffer words 0 and 1 are valid once a reload has landed\n",
        "TWIN SAME"),
    "control_fetch_start_word": (
        "rtl/playback.sv", "playback", "playback_pass_twin_tb",
        "          reload      <= 1'b0;\n          fetch_index <= '0;\n",
        "          reload      <= 1'b0;\n          fetch_index <= 6'd1;\n",
        "TWIN DIFFERENT"),
})

BENCH_FILES = {
    "demod_twin_tb": ["rtl/hpd_pkg.sv", "tests/netlist/sg13g2_slgcp_1.sv", "rtl/clock_gate.sv", "rtl/demod.sv"],
    "playback_twin_tb": ["tests/netlist/sg13g2_slgcp_1.sv", "rtl/clock_gate.sv", "rtl/playback.sv",
                         "rtl/sram_wave.sv", str(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                         str(SRAM_MODELS / "RM_IHPSG13_1P_256x64_c2_bm_bist.v")],
    "playback_pass_twin_tb": ["tests/netlist/sg13g2_slgcp_1.sv", "rtl/clock_gate.sv", "rtl/playback.sv",
                              "rtl/sram_wave.sv", str(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                              str(SRAM_MODELS / "RM_IHPSG13_1P_256x64_c2_bm_bist.v")],
}


def changed_copy(name):
    source, module, _, text, replacement, _ = CHANGES[name]
    rtl = (ROOT / source).read_text()
    assert rtl.count(text) == 1, f"{name}: the changed text is not found exactly once in {source}"
    assert rtl.count(f"module {module}") == 1, f"{name}: module {module} not found in {source}"
    rtl = rtl.replace(text, replacement).replace(f"module {module}", f"module {module}_changed")
    path = BUILD / name / f"{module}_changed.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(rtl)
    return path


def build(name):
    bench = CHANGES[name][2]
    folder = BUILD / name
    files = [str(ROOT / f) for f in BENCH_FILES[bench]]
    files += [str(changed_copy(name)), str(HERE / f"{bench}.sv")]
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "-DFUNCTIONAL", "--x-initial", "unique",
               "--top-module", bench, "--Mdir", str(folder / "obj"), "-o", "twin"] + files
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return folder / "obj" / "twin"


@pytest.mark.parametrize("name", sorted(CHANGES))
def test_twin(name):
    if not SRAM_MODELS.is_dir():
        pytest.fail(f"SRAM models not found under {SRAM_MODELS}")
    binary = build(name)
    expected = CHANGES[name][5]
    for seed in SEEDS:
        result = subprocess.run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
                                 f"+seed={seed}", f"+cycles={CYCLES}"],
                                cwd=ROOT, capture_output=True, text=True, timeout=600)
        output = result.stdout
        verdict = re.findall(r"^TWIN (SAME|DIFFERENT)$", output, re.M)
        assert result.returncode == 0 and len(verdict) == 1, output[-3000:] + result.stderr[-3000:]
        summary = [line for line in output.splitlines() if line.startswith("cycles ")]
        print(f"{name} seed {seed}: {summary[0] if summary else output[-500:]}")
        assert f"TWIN {verdict[0]}" == expected, f"{name} seed {seed}: expected {expected}\n{output[-3000:]}"
