import argparse
import glob
import hashlib
import json
import os
import subprocess
import sys

VARIANTS = "build/flow/results/ihp-sg13g2/pn_tracker"
JUDGED = ("slack", "electrical")
GAIN = 0.005                  # ns of worst slack that counts as progress
FILL_TIMING_OUT = "build/signoff/fill_timing"
FILL_NETS = "build/fill/eco/keepout_nets.txt"
FILL_HELD = "build/fill/keepout_nets_held.txt"


def read_judgement(variant, out):
    with open(os.path.join(out, "report.json")) as text:
        report = json.load(text)
    for name in ("corners", "parasitics") + JUDGED:
        if name not in report["checks"]:
            raise SystemExit(f"rounds: sign-off did not run {name} on {variant}")
    for name in ("corners", "parasitics"):
        if report["checks"][name]["status"] != "pass":
            raise SystemExit(f"rounds: {name} failed on {variant}, see {out}")
    # a stale row of signoff/pending is the project's file, not the layout's
    failing = sum(1 for name in JUDGED for item in report["checks"][name]["items"]
                  if item["status"] not in ("pass", "n/a") and not item["name"].startswith("pending/"))
    figures = report["figures"]
    for key in ("setup_slack_ns", "hold_slack_ns"):
        if key not in figures:
            raise SystemExit(f"rounds: no {key} in {out}/report.json")
    return {"variant": variant, "out": out, "failing": failing,
            "setup": figures["setup_slack_ns"], "hold": figures["hold_slack_ns"]}


def judge(variant, threads):
    out = f"build/signoff/eco_judge_{variant}"
    report = os.path.join(out, "report.json")
    final = os.path.join(VARIANTS, variant, "6_final.odb")
    if os.path.exists(report) and os.path.getmtime(report) > os.path.getmtime(final):
        print(f"rounds: the judgement of {variant} in {out} is newer than its database and is kept", flush=True)
        return read_judgement(variant, out)
    command = ["signoff", "run", "signoff/pn_tracker.toml", "-D", f"results={VARIANTS}/{variant}",
               "--only", "corners,parasitics," + ",".join(JUDGED), "--out", out, "-j", str(threads)]
    print("rounds:", " ".join(command), flush=True)
    subprocess.run(command, check=False)
    return read_judgement(variant, out)


# The fill is drawn on the final routing and timed by sign-off on a copy of
# the database that holds it (flow/fill.mk, fill-timing).
def judge_with_fill(variant, threads):
    subprocess.run(["make", "fill", f"FILL_JOBS={min(threads, 4)}"], check=True)
    subprocess.run(["make", "fill-timing", f"FILL_TIMING_THREADS={threads}"], check=False)
    return read_judgement(f"{variant}+fill", FILL_TIMING_OUT)


# The nets that this fill kept clear stay clear in every later fill
# (flow/fill.mk, FILL_HELD), so that a round's repair meets the same fill.
def hold_keepout():
    held = {}
    for path in (FILL_HELD, FILL_NETS):
        if os.path.exists(path):
            with open(path) as text:
                for line in text:
                    fields = line.split()
                    if len(fields) != 2:
                        raise SystemExit(f"rounds: unreadable line in {path}: {line.strip()}")
                    if held.get(fields[0]) != "slack":
                        held[fields[0]] = fields[1]
    if not held:
        raise SystemExit(f"rounds: no keep-out nets in {FILL_NETS}")
    with open(FILL_HELD + ".new", "w") as out:
        out.write("".join(f"{name} {kind}\n" for name, kind in sorted(held.items())))
    os.replace(FILL_HELD + ".new", FILL_HELD)
    print(f"rounds: {len(held)} nets held clear of the fill", flush=True)


# A ROUND THAT A STOPPED RUN ALREADY MADE
# A round's variant is kept when its stamp names the same start, the same
# parasitics and the same ECO files by content; a judge's report is kept when
# it is newer than the variant's final database. Anything else runs again.
# This file only drives the rounds and is left out.
ECO_FILES = ["flow/config.mk", "flow/eco.mk", "flow/layer_rc.tcl", "flow/load_split.tcl"] + \
    sorted(glob.glob("flow/eco/*.tcl"))
STAMP = "eco_round.sha256"


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def round_stamp(current, parasitics):
    spefs = [os.path.join(parasitics, f"{corner}.spef") for corner in ("slow_1p08V_125C", "fast_1p32V_m40C")]
    lines = [f"from {current} {file_sum(os.path.join(VARIANTS, current, '6_final.odb'))}"]
    lines += [f"{os.path.basename(path)} {file_sum(path)}" for path in spefs]
    lines += [f"{path} {file_sum(path)}" for path in ECO_FILES]
    return "".join(line + "\n" for line in lines)


def eco_round(current, variant, parasitics, threads):
    stamp = round_stamp(current, parasitics)
    stamp_path = os.path.join(VARIANTS, variant, STAMP)
    final = os.path.join(VARIANTS, variant, "6_final.odb")
    if os.path.exists(stamp_path) and os.path.exists(final):
        with open(stamp_path) as text:
            if text.read() == stamp:
                print(f"rounds: {variant} is kept, its start, parasitics and ECO files are unchanged", flush=True)
                return
    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    subprocess.run(["make", "eco", f"ECO_FROM={current}", f"ECO_VARIANT={variant}", f"ECO_THREADS={threads}",
                    f"ECO_SPEF_SLOW={parasitics}/slow_1p08V_125C.spef",
                    f"ECO_SPEF_FAST={parasitics}/fast_1p32V_m40C.spef"], check=True)
    with open(stamp_path, "w") as out:
        out.write(stamp)


def link_final(final):
    link = os.path.join(VARIANTS, "eco")
    if os.path.islink(link):
        os.remove(link)
    elif os.path.exists(link):
        raise SystemExit(f"rounds: {link} exists and is not a link")
    os.symlink(final, link)


def gained(now, before):
    return (now["failing"] < before["failing"] or now["setup"] > before["setup"] + GAIN
            or now["hold"] > before["hold"] + GAIN)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rounds", type=int, required=True, help="most ECO rounds")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--fill-rounds", type=int, default=None,
                        help="time the final layout with its fill, and repair it at most so often")
    args = parser.parse_args()
    if args.fill_rounds is not None:
        return fill_rounds(args)

    history = [judge("base", args.threads)]
    for round_number in range(1, args.rounds + 1):
        current = history[-1]
        print(f"rounds: {current['variant']} setup {current['setup']:.3f} hold {current['hold']:.3f} ns, "
              f"{current['failing']} failing items", flush=True)
        if current["failing"] == 0:
            break
        if len(history) > 1 and not gained(current, history[-2]):
            print(f"rounds: {current['variant']} gained nothing over {history[-2]['variant']}", flush=True)
            break
        variant = f"eco_{round_number}"
        eco_round(current["variant"], variant, os.path.abspath(os.path.join(current["out"], "parasitics")),
                  args.threads)
        history.append(judge(variant, args.threads))

    # a round that made things worse is dropped
    best = history[-1]
    if len(history) > 1 and not gained(best, history[-2]) and best["failing"] > 0:
        best = history[-2]
    final = best["variant"]
    link_final(final)
    with open("build/signoff/eco_rounds.txt", "w") as out:
        for entry in history:
            out.write(f"{entry['variant']} setup {entry['setup']:.3f} hold {entry['hold']:.3f} "
                      f"failing {entry['failing']}\n")
        out.write(f"final {final}\n")
    print(f"rounds: the layout for sign-off is {final}", flush=True)
    return 0


# ROUNDS THAT THE FILL CALLS FOR
# Each round starts from the final variant with sign-off's extraction of the
# filled copy, repairs and reroutes the database without fill, and the fill
# is drawn again on the new routing. Only timing with the final fill counts.
def fill_rounds(args):
    final = os.readlink(os.path.join(VARIANTS, "eco"))
    numbers = [int(name.split("_")[1]) for name in os.listdir(VARIANTS) if name.startswith("eco_")]
    next_number = max(numbers, default=0) + 1
    history = [judge_with_fill(final, args.threads)]
    for _ in range(args.fill_rounds):
        current = history[-1]
        print(f"rounds: {current['variant']} setup {current['setup']:.3f} hold {current['hold']:.3f} ns, "
              f"{current['failing']} failing items", flush=True)
        if current["failing"] == 0:
            break
        hold_keepout()
        variant = f"eco_{next_number}"
        next_number += 1
        eco_round(final, variant, os.path.abspath(os.path.join(FILL_TIMING_OUT, "parasitics")), args.threads)
        final = variant
        link_final(final)
        # the fill's keep-out reads the new variant's own extraction without fill
        judge(final, args.threads)
        history.append(judge_with_fill(final, args.threads))
    with open("build/signoff/fill_rounds.txt", "w") as out:
        for entry in history:
            out.write(f"{entry['variant']} setup {entry['setup']:.3f} hold {entry['hold']:.3f} "
                      f"failing {entry['failing']}\n")
        out.write(f"final {final}\n")
    last = history[-1]
    print(f"rounds: with fill, {last['variant']} setup {last['setup']:.3f} hold {last['hold']:.3f} ns, "
          f"{last['failing']} failing items", flush=True)
    return 0 if last["failing"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
