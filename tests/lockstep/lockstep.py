#!/usr/bin/env python3
# =============================================================================
# lockstep.py
# Mutated copy of a revision run beside the testbench
# =============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import survivors  # noqa: E402

SUFFIX = "_mutant"
MODELS = ["sim/models/ICGx1_ASAP7_75t_L.v", "sim/models/fakeram7_64x256.v",
          "sim/models/fakeregfile_128x64.v"]


def fail(message):
    sys.exit(f"lockstep: {message}")


def name_of(entry):
    return f"{entry['revision']}-{entry['number']}"


# -----------------------------------------------------------------------------
# Renamed copy
# -----------------------------------------------------------------------------

def copy_sources(entry, folder, patch):
    revision = survivors.REVISIONS[entry["revision"]]
    with open(revision["design"]) as handle:
        design = json.load(handle)
    root = revision["root"]

    copy_root = os.path.join(folder, "copy")
    shutil.rmtree(copy_root, ignore_errors=True)
    inside = []
    for path in design["files"]:
        relative = os.path.relpath(path, root)
        if relative.startswith(".."):
            fail(f"{path} lies outside {root}")
        os.makedirs(os.path.join(copy_root, os.path.dirname(relative)), exist_ok=True)
        shutil.copyfile(path, os.path.join(copy_root, relative))
        inside.append(relative)

    if patch:
        with open(patch) as handle:
            first = handle.readline().rstrip("\n")
        if first != "deliberate test fault":
            fail(f"{patch} does not start with 'deliberate test fault'")
        result = subprocess.run(["patch", "-d", copy_root, "-p1", "--batch", "--forward",
                                 "--no-backup-if-mismatch", "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")

    # Every module of the design gets the suffix, the cell and SRAM models
    # keep their names and are shared by both copies
    modules = set()
    for relative in inside:
        with open(os.path.join(copy_root, relative)) as handle:
            modules.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")
    copied = []
    for relative in inside:
        target = os.path.join(copy_root, relative)
        with open(target) as handle:
            text = handle.read()
        with open(target, "w") as handle:
            handle.write(pattern.sub(lambda match: match.group(1) + SUFFIX, text))
        copied.append(target)
    return design, copied


# -----------------------------------------------------------------------------
# Top ports
# -----------------------------------------------------------------------------

def top_ports(design):
    top = [path for path in design["files"] if path.endswith(design["top"] + ".v")]
    if len(top) != 1:
        fail(f"no single file holds {design['top']}")
    with open(top[0]) as handle:
        text = handle.read()
    header = re.search(r"module\s+" + design["top"] + r"\b.*?\)\s*;", text, re.S)
    if not header:
        fail(f"no header of {design['top']} in {top[0]}")
    ports = re.findall(r"^\s*(input|output)\s+wire\s*(\[[^\]]*\])?\s*(\w+)", header.group(0), re.M)
    if not ports:
        fail(f"no ports found in {top[0]}")
    return [(direction, width or "", name) for direction, width, name in ports]


# -----------------------------------------------------------------------------
# Lockstep top
# -----------------------------------------------------------------------------

def expand(expression, scope):
    return re.sub(r"\{([\w\.\[\]]+)\}", lambda match: f"{scope}.{match.group(1)}", expression)


def lockstep_top(entry, design, ports):
    top = design["top"]
    original = "u_bench.dut"
    mutant = "u_mutant"
    outputs = [name for direction, _, name in ports if direction == "output"]
    lines = []
    add = lines.append

    add("// " + "=" * 76)
    add("// lockstep_tb.sv")
    add(f"// Lockstep of mutant {name_of(entry)}, written by lockstep.py")
    add("// " + "=" * 76)
    add("")
    add("module lockstep_tb;")
    add("")
    add("  timeunit 1ns;")
    add("  timeprecision 100fs;")
    add("")
    add("  localparam LANES = 16;")
    add("")
    add("  mim_top_tb u_bench ();")
    add("")
    add("  // Mutated copy on the bench's own inputs")
    for direction, width, name in ports:
        if direction == "output":
            add(f"  wire {width:<16} {name};")
    add("")
    add(f"  {top}{SUFFIX} {mutant} (")
    connections = []
    for direction, width, name in ports:
        source = f"{original}.{name}" if direction == "input" else name
        connections.append(f"    .{name:<18} ({source})")
    add(",\n".join(connections))
    add("  );")
    add("")

    add("  // Comparison window")
    add("  bit after_reset = 1'b0;")
    add("  bit core_released = 1'b0;")
    add("  bit apb_released = 1'b0;")
    add("  bit from_reset;")
    add("")
    add("  initial begin")
    add("    from_reset = $test$plusargs(\"lockstep_from_reset\");")
    add("  end")
    add("")
    add(f"  always @(posedge {original}.core_rst_n) core_released = 1'b1;")
    add(f"  always @(posedge {original}.presetn) apb_released = 1'b1;")
    add("  always @(core_released or apb_released) after_reset = core_released & apb_released;")
    add("")
    add("  wire judged = after_reset | ~from_reset;")
    add("")

    add("  // Outputs, sampled 0.2 ps after every edge of either clock. The bench")
    add("  // puts its core events on whole and its APB events on half picoseconds,")
    add("  // so a sample never shares a time step with a bench event.")
    add("  longint samples = 0;")
    add("  longint output_differences = 0;")
    add("  longint first_cycle = -1;")
    add("  realtime first_time = 0.0;")
    add("  string first_output = \"\";")
    add("  string first_values = \"\";")
    add("")
    add("  task automatic compare_outputs();")
    add("    if (!judged) begin")
    add("      return;")
    add("    end")
    add("    samples++;")
    add("    begin")
    add("      bit differs;")
    add("      differs = 1'b0;")
    for name in outputs:
        add(f"      if (({original}.{name} !== {name}) || (after_reset && ($isunknown({original}.{name}) || $isunknown({name})))) begin")
        add("        if (!differs && first_cycle < 0) begin")
        add("          first_cycle = u_bench.cyc;")
        add("          first_time = $realtime;")
        add(f"          first_output = \"{name}\";")
        add(f"          first_values = $sformatf(\"original %h, mutant %h\", {original}.{name}, {name});")
        add("        end")
        add("        differs = 1'b1;")
        add("      end")
    add("      if (differs) begin")
    add("        output_differences++;")
    add("      end")
    add("    end")
    add("  endtask")
    add("")
    add(f"  always @({original}.core_clk) begin")
    add("    #0.0002;")
    add("    compare_outputs();")
    add("  end")
    add("")
    add(f"  always @({original}.pclk) begin")
    add("    #0.0002;")
    add("    compare_outputs();")
    add("  end")
    add("")

    nets = [entry["probe"] or "core_rst_n"] + entry.get("effects", [])
    add("  // Mutated net and the nets behind it, counted once a core cycle")
    add(f"  longint net_cycles = 0;")
    add(f"  longint net_differences [{len(nets)}];")
    add(f"  longint net_first [{len(nets)}];")
    add(f"  bit net_rise [{len(nets)}];")
    add("")
    add("  initial begin")
    add(f"    for (int k = 0; k < {len(nets)}; k++) begin")
    add("      net_differences[k] = 0;")
    add("      net_first[k] = -1;")
    add("      net_rise[k] = 1'b0;")
    add("    end")
    add("  end")
    add("")
    add(f"  always @({original}.core_clk) begin")
    add("    #0.0002;")
    add("    if (after_reset) begin")
    add(f"      if ({original}.core_clk) begin")
    for index, net in enumerate(nets):
        add(f"        net_rise[{index}] = ({original}.{net} !== {mutant}.{net});")
    add("      end else begin")
    add("        net_cycles++;")
    for index, net in enumerate(nets):
        add(f"        if (net_rise[{index}] || ({original}.{net} !== {mutant}.{net})) begin")
        add(f"          net_differences[{index}]++;")
        add(f"          if (net_first[{index}] < 0) begin")
        add(f"            net_first[{index}] = u_bench.cyc;")
        add("          end")
        add("        end")
    add("      end")
    add("    end")
    add("  end")
    add("")

    if "deposit" in entry:
        path, value = entry["deposit"]
        add("  // State written into both copies at one core cycle")
        add("  int deposit_cycle;")
        add("")
        add("  initial begin")
        add("    if ($value$plusargs(\"lockstep_deposit=%d\", deposit_cycle)) begin")
        add(f"      wait (u_bench.cyc == deposit_cycle);")
        add(f"      @(posedge {original}.core_clk);")
        add("      #0.0002;")
        add(f"      {original}.{path} = {value};")
        add(f"      {mutant}.{path} = {value};")
        add("      $display(\"LOCKSTEP deposit %s = %s at cycle %0d\", "
            f"\"{path}\", \"{value}\", u_bench.cyc);")
        add("    end")
        add("  end")
        add("")

    for number, (plusarg, (path, expression)) in enumerate(entry.get("force", {}).items()):
        add("  // Net forced alike on both copies, from a cycle if one is given")
        add(f"  int force_from_{number} = 0;")
        add("")
        add("  initial begin")
        add(f"    if ($test$plusargs(\"{plusarg}\")) begin")
        add(f"      void'($value$plusargs(\"{plusarg}=%d\", force_from_{number}));")
        add("      wait (after_reset);")
        add(f"      wait (u_bench.cyc >= force_from_{number});")
        add(f"      force {original}.{path} = {expand(expression, original)};")
        add(f"      force {mutant}.{path} = {expand(expression, mutant)};")
        add(f"      $display(\"LOCKSTEP force %s from cycle %0d\", \"{path}\", u_bench.cyc);")
        add("    end")
        add("  end")
        add("")

    if "sequence" in entry:
        add("  // Register writes stood in for by forces on both copies")
        add("  int sequence_from;")
        add("")
        add("  initial begin")
        add("    if ($value$plusargs(\"lockstep_sequence=%d\", sequence_from)) begin")
        add("      wait (after_reset);")
        add("      wait (u_bench.cyc >= sequence_from);")
        for step in entry["sequence"]:
            if step[0] == "wait":
                add(f"      @(posedge {original}.core_clk iff ({expand(step[1], original)}));")
                add("      #0.0002;")
            elif step[0] == "cycles":
                add(f"      repeat ({step[1]}) @(posedge {original}.core_clk);")
                add("      #0.0002;")
            elif step[0] == "force":
                add(f"      force {original}.{step[1]} = {step[2]};")
                add(f"      force {mutant}.{step[1]} = {step[2]};")
                add(f"      $display(\"LOCKSTEP force %s = %s at cycle %0d\", \"{step[1]}\", \"{step[2]}\", u_bench.cyc);")
            elif step[0] == "release":
                add(f"      release {original}.{step[1]};")
                add(f"      release {mutant}.{step[1]};")
                add(f"      $display(\"LOCKSTEP release %s at cycle %0d\", \"{step[1]}\", u_bench.cyc);")
            else:
                fail(f"unknown step {step[0]} of {name_of(entry)}")
        add("    end")
        add("  end")
        add("")

    if "pulse" in entry:
        condition, cycles = entry["pulse"]
        add("  // Short core reset on both copies")
        add("  int pulse_after;")
        add("")
        add("  initial begin")
        add("    if ($value$plusargs(\"lockstep_pulse=%d\", pulse_after)) begin")
        add("      wait (u_bench.cyc >= pulse_after);")
        add(f"      @(posedge {original}.core_clk iff ({expand(condition, original)}));")
        add("      #0.0002;")
        add(f"      force {original}.core_rst_n = 1'b0;")
        add(f"      force {mutant}.core_rst_n = 1'b0;")
        add("      $display(\"LOCKSTEP core reset of %0d cycles from cycle %0d\", "
            f"{cycles}, u_bench.cyc);")
        add(f"      repeat ({cycles}) @(posedge {original}.core_clk);")
        add("      #0.0002;")
        add(f"      release {original}.core_rst_n;")
        add(f"      release {mutant}.core_rst_n;")
        add("    end")
        add("  end")
        add("")

    add("  final begin")
    add("    if (first_cycle < 0) begin")
    add("      $display(\"LOCKSTEP outputs equal in %0d samples\", samples);")
    add("    end else begin")
    add("      $display(\"LOCKSTEP outputs differ in %0d of %0d samples, first at cycle %0d (%0.3f ns) on %s, %s\",")
    add("               output_differences, samples, first_cycle, first_time, first_output, first_values);")
    add("    end")
    for index, net in enumerate(nets):
        kind = "probe" if index == 0 else "effect"
        add(f"    $display(\"LOCKSTEP {kind} {net} differs in %0d of %0d cycles, first at cycle %0d\",")
        add(f"             net_differences[{index}], net_cycles, net_first[{index}]);")
    add("  end")
    add("")
    add("endmodule")
    return "\n".join(lines) + "\n"


def generate(entry, out, patch):
    folder = os.path.join(out, name_of(entry))
    os.makedirs(folder, exist_ok=True)
    design, copied = copy_sources(entry, folder, patch)
    ports = top_ports(design)
    with open(os.path.join(folder, "lockstep_tb.sv"), "w") as handle:
        handle.write(lockstep_top(entry, design, ports))
    files = ["--timescale 1ns/1ps"] + design["files"] + MODELS + copied \
        + design["bench"]["files"] + [os.path.join(folder, "lockstep_tb.sv")]
    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    return folder, design


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def run_list(entry, design):
    period = design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        runs.append(survivors.run(plusargs, period))
        runs.append(survivors.run(plusargs, period, start="ones"))
        if "rand+reset+2" in plusargs:
            for seed in survivors.RANDOM_SEEDS:
                runs.append(survivors.run(plusargs, period, start=f"random:{seed}"))
    for extra in entry.get("runs", []):
        runs.append(dict(extra, period=extra["period"] or period))
    return runs


def run_name(start, plusargs, period):
    words = [word.lstrip("+") for word in plusargs.split()]
    return f"{start} {','.join(words)} {period:g}ns"


def start_options(start):
    if start == "x":
        return []
    if start == "ones":
        return shlex.split(os.environ["LOCKSTEP_START_ONES"])
    if start.startswith("random:"):
        seed = start.split(":", 1)[1]
        return shlex.split(os.environ["LOCKSTEP_START_RANDOM"].replace("SEED", seed))
    fail(f"unknown start {start}")


OUTPUT_LINE = re.compile(r"^LOCKSTEP outputs (equal in (\d+) samples|differ in (\d+) of (\d+) samples, "
                         r"first at cycle (\d+) \(([\d.]+) ns\) on (\w+), (.*))$", re.M)
PROBE_LINE = re.compile(r"^LOCKSTEP probe \S+ differs in (\d+) of (\d+) cycles, first at cycle (-?\d+)$", re.M)
EFFECT_LINE = re.compile(r"^LOCKSTEP effect (\S+) differs in (\d+) of (\d+) cycles, first at cycle (-?\d+)$", re.M)


def one_run(folder, index, settings):
    start, plusargs, period = settings["start"], settings["plusargs"], settings["period"]
    simulator = shlex.split(os.environ["LOCKSTEP_SIM"])
    seed = start.split(":", 1)[1] if start.startswith("random:") else "1"
    extra = ["+lockstep_from_reset"] if start.startswith("random:") else []
    command = simulator + ["-f", os.path.join(folder, "files.f"), "--top", "lockstep_tb",
                           "--seed", seed] + start_options(start) + shlex.split(plusargs) \
        + extra + [f"+period_ns={period:g}"]
    log = os.path.join(folder, f"run{index:02d}.log")
    began = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=float(os.environ.get("LOCKSTEP_TIMEOUT", "300")))
        text = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        status = "timeout"
    seconds = time.time() - began
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n" + text)

    record = {"name": run_name(start, plusargs, period), "log": log, "seconds": seconds,
              "problem": None, "differs": False, "legal": settings["legal"]}
    outputs = OUTPUT_LINE.search(text)
    probe = PROBE_LINE.search(text)
    bench_pass = re.search(r"^BENCH PASS$", text, re.M) and not re.search(r"BENCH FAIL", text)
    record["bench"] = "pass" if bench_pass else "fail"
    if not outputs or not probe:
        record["problem"] = f"no lockstep summary (exit {status})"
    elif settings["bench"] and (status != 0 or not bench_pass):
        record["problem"] = f"bench did not pass (exit {status})"
    if outputs:
        if outputs.group(2) is None:
            record["differs"] = True
            record["first"] = (f"cycle {outputs.group(5)} ({outputs.group(6)} ns) on {outputs.group(7)}, "
                               f"{outputs.group(8)}; {outputs.group(3)} of {outputs.group(4)} samples")
        record["samples"] = int(outputs.group(2) or outputs.group(4))
    if probe:
        record["probe"] = int(probe.group(1))
        record["probe_cycles"] = int(probe.group(2))
        record["probe_first"] = int(probe.group(3))
    record["effects"] = [(net, int(count)) for net, count, _, _ in EFFECT_LINE.findall(text)]
    if len(record["effects"]) != len(settings.get("effects", record["effects"])):
        record["problem"] = "effect lines missing"
    return record


def judge(entry, records):
    problems = []
    for record in records:
        if record["problem"]:
            problems.append(f"{record['name']}: {record['problem']}, see {record['log']}")
    legal = [record for record in records if record["legal"]]
    differing = [record for record in legal if record["differs"]]
    probe_total = sum(record.get("probe", 0) for record in legal)
    if entry["expect"] not in ("equal", "differs", "unreached"):
        problems.append(f"unknown expectation {entry['expect']}")
    if entry["expect"] in ("equal", "unreached") and differing:
        problems.append(f"listed as {entry['expect']}, but {len(differing)} runs differ, first "
                        f"{differing[0]['name']}: {differing[0]['first']}")
    if entry["expect"] == "differs" and not differing:
        problems.append("listed as differing, but every run is equal")
    if entry["expect"] == "unreached":
        if probe_total > 0:
            problems.append(f"listed as unreached, but {entry['probe']} differed in {probe_total} cycles")
    elif probe_total == 0 and entry["probe"]:
        problems.append(f"{entry['probe']} never differed, so the mutated state was not reached")
    return problems, differing, probe_total


def status_line(entry, records, problems, differing, probe_total):
    legal = [record for record in records if record["legal"]]
    done = [record for record in legal if not record["problem"]]
    if differing:
        first = differing[0]
        verdict = f"differs in {len(differing)} of {len(legal)} runs, first {first['name']}: {first['first']}"
    else:
        verdict = f"equal in every sample of {len(done)} of {len(legal)} runs"
    outside = [record for record in records if not record["legal"]]
    if outside:
        shown = sum(record["differs"] for record in outside)
        verdict += f" ({len(outside)} runs outside the datasheet apart, {shown} of them differ)"
    if entry["probe"]:
        verdict += f"; probe {entry['probe']} differed in {probe_total} cycles after reset"
    return f"{name_of(entry):<9} expect {entry['expect']:<8} {verdict}; {'FAIL' if problems else 'PASS'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/lockstep")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--patches", default="tests/cases")
    parser.add_argument("--only", nargs="*", default=None, help="mutants by name, such as 1.4-12")
    parser.add_argument("--generate-only", action="store_true")
    parser.add_argument("--summary", default=None)
    parser.add_argument("--expect", nargs="*", default=[], help="overrides such as 1.4-23=equal")
    args = parser.parse_args()

    for variable in ("LOCKSTEP_SIM", "LOCKSTEP_START_ONES", "LOCKSTEP_START_RANDOM"):
        if not args.generate_only and not os.environ.get(variable):
            fail(f"{variable} is not set")

    entries = survivors.UNCHANGED + survivors.SURVIVORS + survivors.DEMONSTRATION
    if args.only:
        entries = [entry for entry in entries if name_of(entry) in args.only]
        missing = set(args.only) - {name_of(entry) for entry in entries}
        if missing:
            fail(f"no such mutant: {', '.join(sorted(missing))}")
    else:
        entries = survivors.UNCHANGED + survivors.SURVIVORS + survivors.DEMONSTRATION
    overrides = dict(item.split("=", 1) for item in args.expect)
    entries = [dict(entry, expect=overrides.get(name_of(entry), entry["expect"])) for entry in entries]

    began = time.time()
    summary_lines = []
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        work = []
        for entry in entries:
            patch = None
            if entry["number"] != "none":
                patch = os.path.join(args.patches, f"mutant-{name_of(entry)}.patch")
                if not os.path.exists(patch):
                    fail(f"{patch} is missing")
            folder, design = generate(entry, args.out, patch)
            if args.generate_only:
                print(f"generated {folder}")
                continue
            runs = run_list(entry, design)
            futures = [pool.submit(one_run, folder, index, dict(run, effects=entry.get("effects", [])))
                       for index, run in enumerate(runs)]
            work.append((entry, folder, futures))

        for entry, folder, futures in work:
            records = [future.result() for future in futures]
            problems, differing, probe_total = judge(entry, records)
            with open(os.path.join(folder, "results.txt"), "w") as handle:
                for record in records:
                    verdict = "differs " + record["first"] if record["differs"] else "equal"
                    if record["problem"]:
                        verdict = "FAILED " + record["problem"]
                    effects = " ".join(f"{net}={count}" for net, count in record["effects"])
                    where = "" if record["legal"] else " (outside the datasheet)"
                    handle.write(f"{record['name']:<58} bench {record['bench']:<4} probe "
                                 f"{record.get('probe', '-'):>7} of {record.get('probe_cycles', '-'):>7}"
                                 f"  {record['seconds']:5.1f} s  {verdict}{where}\n")
                    if effects:
                        handle.write(f"{'':<58} effects {effects}\n")
            line = status_line(entry, records, problems, differing, probe_total)
            summary_lines.append(line)
            print(line, flush=True)
            for problem in problems:
                print(f"  {problem}")
            failed += bool(problems)

    if args.generate_only:
        return
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("\n".join(summary_lines) + "\n")
    print(f"lockstep: {time.time() - began:.0f} s")
    print(f"{len(summary_lines) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
