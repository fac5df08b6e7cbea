#!/usr/bin/env python3
"""Workload vectors at another core period, made by the testbench's own generator."""
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb"))

import gen_vectors  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period-ps", type=int, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--run", default="workload")
    parser.add_argument("--out", default=os.path.join(ROOT, "tb", "vectors"))
    args = parser.parse_args()

    # the generator reads its core period from this module constant
    gen_vectors.CORE_PERIOD_PS = args.period_ps
    gen_vectors.COMMAND = "python3 scripts/grade_vectors.py --period-ps %d --name %s --run %s" % (
        args.period_ps, args.name, args.run)
    fwd_entries, sq_entries = gen_vectors.read_package(os.path.join(ROOT, "rtl", "stlf_pkg.sv"))
    runs = [entry for entry in gen_vectors.RUNS if entry[0] == args.run]
    if not runs:
        print("FAIL: no run named %s" % args.run)
        return 1
    _, function, seed, *period = runs[0]
    env = gen_vectors.Env(args.name, fwd_entries, sq_entries, seed,
                          ring_period=period[0] if period else gen_vectors.RING_PERIOD_PS)
    function(env)
    env.sim.check_phases(env.cycle)
    core, ring = env.write_files(args.out)
    print("%-14s %6d core cycles %5d ring cycles, core period %d ps" % (args.name, core, ring, args.period_ps))

    # the generator's own ring ledger, as its main() applies it to every run
    problems, summary = gen_vectors.ring_ledger(env.ring.rows, env.node)
    print("    ring: " + summary)
    for text in problems[:10]:
        print("    RING LEDGER: " + text)
    if problems:
        print("FAIL: ring ledger found %d problems in %s" % (len(problems), args.name))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
