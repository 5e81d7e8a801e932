import argparse
import json
import os
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FORMAL = ROOT / "tests" / "formal"

# Units that the miter keeps, and the stand-ins that cut the macros and the lane
RTL_FILES = [
    "lib/cee_sram_bitmap.sv",
    "lib/cee_sram_counter.sv",
    "part/cee_bitmap_ctrl.sv",
    "part/cee_bitmap_pair.sv",
    "part/cee_part.sv",
    "part/cee_prefix_adder.sv",
    "part/cee_timer_scan.sv",
    "part/cee_tx_queue.sv",
]
MODEL_FILES = [
    "fakeram_256x128.sv",
    "fakeram_256x64.sv",
    "cee_gated_register.sv",
    "cee_hash_lane.sv",
    "formal_cut.sv",
]

# Reset in the first cycle, then the 256-row sweep and two idle cycles
IDLE_CYCLES = 258


def read_copy(rtl, name, lemmas=None, assume=False):
    files = [str(rtl / path) for path in RTL_FILES] + [str(FORMAL / "models" / path) for path in MODEL_FILES]
    options = "--ignore-assertions"
    if lemmas:
        files.append(str(FORMAL / lemmas))
        options = "-D ASSUME_LEMMAS" if assume else ""
    return "\n".join([
        f"read_slang --top cee_part --single-unit --compat vcs --ignore-timing {options} " + " ".join(files),
        "hierarchy -top cee_part",
        "proc",
        "memory",
        "flatten",
        "expose -evert t:formal_cut_*",
        f"rename cee_part {name}",
        f"design -stash {name}",
    ])


def run(command, log, cwd=None, seconds=None):
    # The solver runs in a process group of its own, so that a timeout stops
    # ABC too and not only sby.
    with open(log, "w") as output:
        process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return None


def escaped(name):
    return name if name.replace("_", "a").isalnum() else "\\" + name + " "


def build_model(work, mutant_rtl, lemmas=None, rtl=ROOT / "rtl", allowed=None):
    # MODEL
    # With a mutant, the RTL and the mutant as a miter, the lemmas assumed in
    # the RTL's copy. Without one, the RTL alone with the lemmas asserted.
    # With a list of allowed differences, the two copies side by side with an
    # assertion that every other signal of the same name is equal.
    if mutant_rtl is None:
        top = "gold"
        script = [read_copy(rtl, "gold", lemmas), "design -copy-from gold -as gold gold"]
    elif allowed is not None:
        top = "equiv"
        (work / "allowed.txt").write_text("\n".join(allowed) + "\n")
        script = [
            read_copy(ROOT / "rtl", "gold", lemmas, assume=True),
            read_copy(mutant_rtl, "gate"),
            "design -copy-from gold -as gold gold",
            "design -copy-from gate -as gate gate",
            # Undriven bits feed nothing (check), so they are tied off rather
            # than left free and different in each copy.
            "check -assert gold gate",
            "setundef -undriven -zero gold gate",
            f"equiv_make -make_assert -blacklist {work}/allowed.txt gold gate equiv",
        ]
    else:
        top = "miter"
        script = [
            read_copy(ROOT / "rtl", "gold", lemmas, assume=True),
            read_copy(mutant_rtl, "gate"),
            "design -copy-from gold -as gold gold",
            "design -copy-from gate -as gate gate",
            "miter -equiv -flatten -ignore_gold_x gold gate miter",
        ]
    script += [
        f"hierarchy -top {top}",
        "chformal -lower",
        f"write_rtlil {work}/model_raw.il",
        f"write_json {work}/model_ports.json",
    ]
    (work / "model.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-l", str(work / "model.log"), str(work / "model.ys")], work / "model.out") != 0:
        print(f"mutant_check: FAIL, Yosys could not build the model (see {work}/model.log)")
        return False

    # START STATE
    # A run starts where reset and the sweep leave the partition with no
    # traffic. Registers without a reset start at zero, as in the sign-off's
    # own mutant proofs.
    prefix = "in_" if top == "miter" else ""
    ports = json.loads((work / "model_ports.json").read_text())["modules"][top]["ports"]
    connections = []
    for name, port in ports.items():
        if port["direction"] != "input":
            continue
        if name == prefix + "clk":
            value = "clk"
        elif name == prefix + "rst_n":
            value = "rst_n"
        else:
            value = f"{len(port['bits'])}'d0"
        connections.append(f"    .{escaped(name)}({value})")
    idle = ["module idle (", "  input clk,", "  input rst_n", ");",
            f"  {top} u_model (", ",\n".join(connections), "  );", "endmodule"]
    (work / "idle.v").write_text("\n".join(idle) + "\n")

    script = "\n".join([
        f"read_rtlil {work}/model_raw.il",
        f"read_verilog {work}/idle.v",
        "hierarchy -top idle",
        f"sim -clock clk -resetn rst_n -rstlen 1 -n {IDLE_CYCLES} -zinit -w idle",
        f"hierarchy -top {top}",
        f"write_rtlil {work}/model.il",
    ])
    (work / "start.ys").write_text(script + "\n")
    if run(["yosys", "-q", "-l", str(work / "start.log"), str(work / "start.ys")], work / "start.out") != 0:
        print(f"mutant_check: FAIL, Yosys could not simulate the start state (see {work}/start.log)")
        return False
    unknown = [line for line in (work / "model.il").read_text().splitlines()
               if line.strip().startswith("attribute \\init") and "x" in line.split("'")[-1]]
    if unknown:
        print(f"mutant_check: FAIL, {len(unknown)} registers are unknown after the sweep")
        return False
    return True


def write_task(work, name, mode, depth, engine, wrapper):
    task = [
        "[options]",
        f"mode {mode}",
        f"depth {depth}",
        "multiclock off",
        "",
        "[engines]",
        engine,
        "",
        "[script]",
        "read_rtlil model.il",
        "read_verilog -formal -sv part_hub.sv",
        f"read_verilog -formal -sv {wrapper}",
        f"hierarchy -top {Path(wrapper).stem}",
        "proc",
        "flatten",
        "setundef -undriven -anyseq",
        "",
        "[files]",
        str(work / "model.il"),
        str(FORMAL / "part_hub.sv"),
        str(FORMAL / wrapper),
    ]
    (work / f"{name}.sby").write_text("\n".join(task) + "\n")


def solve(work, name, seconds):
    start = time.monotonic()
    status = run(["sby", "-f", f"{name}.sby"], work / f"{name}.log", cwd=work, seconds=seconds)
    elapsed = time.monotonic() - start
    log = (work / f"{name}.log").read_text()
    summary = [line for line in log.splitlines() if "DONE (" in line]
    if summary:
        verdict = summary[-1].split("DONE (")[1].split(",")[0]
    else:
        verdict = "TIMEOUT" if status is None else "ERROR"
    print(f"mutant_check: {name}: sby says {verdict} after {elapsed:.0f} s (log {work}/{name}.log)")
    for line in log.splitlines():
        if "Assert failed" in line or "counterexample trace" in line or "failed assertion" in line:
            print("  " + line.split("] ", 1)[-1])
    return verdict


def failed_signals(work):
    # The signals that a failed equality assertion of the correspondence compares
    log = (work / "prove.log").read_text()
    numbers = {line.rsplit("add_eq_assertion_assert_", 1)[1].split()[0]
               for line in log.splitlines() if "failed assertion" in line and "add_eq_assertion_assert_" in line}
    model = (work / "model_raw.il").read_text().split("\n  cell ")
    compared = {}
    for cell in model:
        lines = cell.splitlines()
        if lines and lines[0].startswith("$eqx "):
            ports = dict(line.split()[1:3] for line in lines if line.strip().startswith("connect "))
            compared[ports.get("\\Y")] = ports.get("\\A", "?").removesuffix("_gold").lstrip("\\")
    signals = []
    for cell in model:
        lines = cell.splitlines()
        if lines and lines[0].startswith("$assert ") and lines[0].rsplit("$", 1)[1] in numbers:
            ports = dict(line.split()[1:3] for line in lines if line.strip().startswith("connect "))
            signals.append(compared.get(ports.get("\\A"), "?"))
    return sorted(set(signals))


# PLANS
# A mutant whose proof needs lemmas about the RTL gets them proved on the RTL
# alone first, by k-induction, and the miter then assumes them.
LEMMAS = {
    "part_12": "reply_lemmas.sv",
    "part_tick_address": "reply_lemmas.sv",
    "part_config_flags": "reply_lemmas.sv",
    "bitmap_29": "visit_lemmas.sv",
    "bitmap_29_bank_0": "visit_lemmas.sv",
}

# A mutant of the reply select differs from the RTL only in these signals,
# and only while no segment is in the update stage, which the output register
# does not take. The proof asserts that every other signal, registers and
# outputs among them, stays equal in both copies, by k-induction; the tick
# twin must fail it.
REPLY_SELECT = ["answered", "answered_fin", "bank_reply", "bank_other", "bank_fin",
                "reply", "reply_other", "reply_fin", "u_output.d"]
# A mutant of a bank's visit-write address differs only in that bank's
# address, which reaches the SRAM's pins only while the bank is enabled.
def bank_address(bank):
    return ["u_bitmap.bank_address", f"u_bitmap.g_bank[{bank}].u_sram.address",
            f"u_bitmap.g_bank[{bank}].u_sram.u_macro.addr_in"]


ALLOWED = {
    "part_12": REPLY_SELECT,
    "part_tick_address": REPLY_SELECT,
    "bitmap_29": bank_address(3),
    "bitmap_29_bank_0": bank_address(0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant")
    parser.add_argument("--mode", choices=["bmc", "prove"], default="prove")
    parser.add_argument("--depth", type=int, default=40, help="frames of a bounded search")
    parser.add_argument("--seconds", type=int, default=1200, help="time allowed to each solver run")
    parser.add_argument("--work", type=Path, default=None)
    parser.add_argument("--expect-fail", action="store_true", help="pass only when the check finds a trace")
    parser.add_argument("--lemmas-only", action="store_true", help="prove the lemmas on the mutated copy alone")
    parser.add_argument("--method", choices=["miter", "correspondence"], default=None,
                        help="miter with scorr and PDR, or signal correspondence by k-induction "
                             "(the default where the mutant has a list of allowed differences)")
    arguments = parser.parse_args()

    work = (arguments.work or ROOT / "build" / "formal" / f"{arguments.mutant}_{arguments.mode}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    lemmas = LEMMAS.get(arguments.mutant)

    mutate = subprocess.run([sys.executable, str(FORMAL / "mutate.py"), arguments.mutant, str(work / "rtl")],
                            capture_output=True, text=True)
    print(mutate.stdout.strip())
    if mutate.returncode != 0:
        return 1

    # LEMMAS
    if lemmas:
        lemma_work = work / "lemmas"
        lemma_work.mkdir(exist_ok=True)
        lemma_rtl = work / "rtl" if arguments.lemmas_only else ROOT / "rtl"
        if not build_model(lemma_work, None, lemmas, lemma_rtl):
            return 1
        write_task(lemma_work, "lemmas", "prove", 4, "smtbmc yices", "part_alone.sv")
        verdict = solve(lemma_work, "lemmas", arguments.seconds)
        if arguments.lemmas_only:
            if arguments.expect_fail and verdict == "FAIL":
                print(f"mutant_check: PASS, the lemmas of {lemmas} fail on {arguments.mutant} as expected")
                return 0
            if not arguments.expect_fail and verdict == "PASS":
                print(f"mutant_check: PASS, the lemmas of {lemmas} hold on {arguments.mutant}")
                return 0
            print(f"mutant_check: FAIL, the lemmas of {lemmas} on {arguments.mutant}: {verdict}")
            return 1
        if verdict != "PASS":
            print(f"mutant_check: FAIL, the lemmas of {lemmas} are not proved")
            return 1

    # CORRESPONDENCE
    method = arguments.method or ("correspondence" if arguments.mutant in ALLOWED else "miter")
    if method == "correspondence":
        if arguments.mutant not in ALLOWED or arguments.mode != "prove":
            print(f"mutant_check: FAIL, no correspondence proof for {arguments.mutant} in mode {arguments.mode}")
            return 1
        correspondence_work = work / "correspondence"
        correspondence_work.mkdir(exist_ok=True)
        if not build_model(correspondence_work, work / "rtl", lemmas, allowed=ALLOWED[arguments.mutant]):
            return 1
        write_task(correspondence_work, "prove", "prove", 2, "smtbmc yices", "part_equiv.sv")
        verdict = solve(correspondence_work, "prove", arguments.seconds)
        if arguments.expect_fail:
            # A difference that needs a long run from the start state shows
            # as a failed induction step, which must name a signal pair.
            signals = failed_signals(correspondence_work)
            if verdict in ("FAIL", "UNKNOWN") and signals:
                print(f"mutant_check: PASS, the correspondence fails as expected ({verdict}) on " + ", ".join(signals))
                return 0
            print(f"mutant_check: FAIL, the correspondence of a mutant that changes the outputs: {verdict}")
            return 1
        if verdict == "PASS":
            print("mutant_check: PASS, no input that the hub can give tells the mutant from the RTL")
            return 0
        print(f"mutant_check: FAIL, the correspondence: {verdict}")
        return 1

    # MITER
    if not build_model(work, work / "rtl", lemmas):
        return 1

    # The proof first merges the registers that the two copies share by
    # signal correspondence, then runs PDR on what is left. The search keeps
    # the copies whole, so that a trace maps back onto the model.
    if arguments.mode == "prove":
        engine = "abc scorr; pdr"
    else:
        engine = "abc bmc3"
    write_task(work, arguments.mode, arguments.mode, arguments.depth, engine, "part_miter.sv")
    verdict = solve(work, arguments.mode, arguments.seconds)

    # VERDICT
    if arguments.expect_fail:
        if verdict == "FAIL":
            print("mutant_check: PASS, the miter found a difference as expected")
            return 0
        print("mutant_check: FAIL, the miter found no difference in a mutant that has one")
        return 1
    if verdict == "PASS" and arguments.mode == "prove":
        print("mutant_check: PASS, no input that the hub can give tells the mutant from the RTL")
        return 0
    if verdict == "PASS":
        print(f"mutant_check: FAIL, no difference within {arguments.depth} frames, which is no proof")
        return 1
    if verdict == "FAIL":
        print("mutant_check: FAIL, the miter found a difference")
        return 1
    print("mutant_check: FAIL, undecided")
    return 1


if __name__ == "__main__":
    sys.exit(main())
