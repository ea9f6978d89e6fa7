"""flow/tech/shift_liberty.py on the kit's libraries: the shift-mode copy of a
sequential library loses exactly the CLK to GCLK conditions of the clock-gate
cells and nothing else, and a library without clock gates is refused."""
import os
import subprocess
import sys
import tempfile

lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
script = sys.argv[1] if len(sys.argv) > 1 else "flow/tech/shift_liberty.py"
condition = 'when : "(ENA) + (!ENA * SE)";'
failures = []

with tempfile.TemporaryDirectory() as work:
    source = os.path.join(lib_dir, "asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib")
    target = os.path.join(work, "seq.lib")
    run = subprocess.run([sys.executable, script, source, target], capture_output=True, text=True)
    if run.returncode != 0:
        failures.append(f"sequential library refused: {run.stderr.strip()}")
    else:
        before = open(source).read().splitlines()
        after = open(target).read().splitlines()
        # expected: the condition where the last group opened is a timing
        # group of pin GCLK (the clock arc); the same condition on the CLK
        # pin's pulse-width check and in power groups stays
        expected = []
        pin = opener = ""
        for number, line in enumerate(before):
            text = line.strip()
            if text.startswith("pin ("):
                pin = text
            if text.endswith("{"):
                opener = text
            if text == condition and pin.startswith("pin (GCLK)") and opener.startswith("timing ("):
                expected.append(number)
        kept = [line for number, line in enumerate(before) if number not in set(expected)]
        if not expected:
            failures.append("the kit's library has no such clock arc: the test reads the wrong file")
        if after != kept:
            failures.append("the copy is not the source less the clock arcs' conditions")
        left = sum(line.strip() == condition for line in after)
        print(f"{len(expected)} conditions removed, {left} kept outside the clock arcs, {len(after)} lines")

    plain = os.path.join(lib_dir, "asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz")
    run = subprocess.run([sys.executable, script, plain, os.path.join(work, "plain.lib")],
                         capture_output=True, text=True)
    if run.returncode == 0:
        failures.append("a library without clock gates was not refused")
    else:
        print(f"refused as it should be: {run.stderr.strip()}")

for failure in failures:
    print(f"FAIL: {failure}")
sys.exit(1 if failures else 0)
