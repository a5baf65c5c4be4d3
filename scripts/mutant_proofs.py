#!/usr/bin/env python3

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Each proof binds a property module into one RTL module. It also runs on a
# broken copy of that module, where only a counterexample passes.
PROOFS = [
    {
        "name": "job_disp_skid",
        "survivor": "24 (u_job_disp.skid_valid[0] stuck at 0 in the empty flag)",
        "top": "job_disp",
        "rtl": ["rtl/harq_pkg.sv", "rtl/job_disp.sv"],
        "props": "formal/job_disp_props.sv",
        "depth": 2,
        "broken": ("rtl/job_disp.sv",
                   "skid_valid <= '0;",
                   "skid_valid <= '1;"),
    },
    {
        "name": "desc_rmw_work",
        "survivor": "6 (the decision outputs that the expander's proof assumes)",
        "top": "desc_rmw",
        "rtl": ["rtl/harq_pkg.sv", "rtl/desc_rmw.sv"],
        "props": "formal/desc_rmw_props.sv",
        "depth": 2,
        "broken_depth": 24,
        "broken": ("rtl/desc_rmw.sv",
                   "stage_mask[i] = 5'(i) <= walk_cb_count_m1;",
                   "stage_mask[i] = 5'(i) <= walk_cb_count_m1 && i != 0;"),
    },
    {
        "name": "cbg_expand_first",
        "survivor": "6 (u_cbg_expand.dec_first[59] stuck at 0 in dec_rest)",
        "top": "cbg_expand",
        "rtl": ["rtl/harq_pkg.sv", "rtl/cbg_expand.sv"],
        "props": "formal/cbg_expand_props.sv",
        "depth": 1,
        "broken": ("rtl/cbg_expand.sv",
                   "dec_first[i] = dec_order[i] && !seen;",
                   "dec_first[i] = dec_order[i];"),
    },
]


def write_job(folder, proof, sources, depth):
    folder.mkdir(parents=True, exist_ok=True)
    names = []
    for source in sources:
        target = folder / pathlib.Path(source).name
        shutil.copyfile(source, target)
        names.append(target.name)
    lines = [
        "[options]",
        "mode prove",
        f"depth {depth}",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        f"read_slang --allow-use-before-declare {' '.join(names)} --top {proof['top']}",
        f"prep -top {proof['top']}",
        "",
        "[files]",
    ]
    lines += names
    (folder / "proof.sby").write_text("\n".join(lines) + "\n")


def run_job(folder, timeout):
    try:
        result = subprocess.run(["sby", "-f", "-d", "run", "proof.sby"], cwd=folder,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "TIMEOUT"
    (folder / "sby.log").write_text(result.stdout + result.stderr)
    found = re.findall(r"DONE \((\w+), rc=(\d+)\)", result.stdout)
    if not found:
        return "NO RESULT"
    return found[-1][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    failures = 0
    report = []
    for proof in PROOFS:
        sources = [ROOT / path for path in proof["rtl"]] + [ROOT / proof["props"]]
        folder = out / proof["name"]
        write_job(folder, proof, sources, proof["depth"])
        verdict = run_job(folder, args.timeout)
        ok = verdict == "PASS"
        failures += not ok
        report.append(f"{'ok  ' if ok else 'FAIL'}  {proof['name']:18s} proof {verdict:9s} survivor {proof['survivor']}")

        path, old, new = proof["broken"]
        text = (ROOT / path).read_text()
        if text.count(old) != 1:
            failures += 1
            report.append(f"FAIL  {proof['name']:18s} broken copy: the line to break is not found once in {path}")
            continue
        broken = out / proof["name"] / "broken"
        broken.mkdir(parents=True)
        broken_source = broken / pathlib.Path(path).name
        broken_source.write_text(text.replace(old, new))
        sources = [broken_source if source == ROOT / path else source for source in sources]
        write_job(broken / "job", proof, sources, proof.get("broken_depth", proof["depth"]))
        verdict = run_job(broken / "job", args.timeout)
        ok = verdict == "FAIL"
        failures += not ok
        report.append(f"{'ok  ' if ok else 'FAIL'}  {proof['name']:18s} broken {verdict:8s} (a counterexample is expected)")

    report.append("mutant proofs: " + ("PASS" if failures == 0 else f"FAIL ({failures})"))
    (out / "summary.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
