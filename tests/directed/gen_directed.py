#!/usr/bin/env python3
"""Vectors of the directed runs, played by the testbench outside its twelve sign-off runs."""

import argparse
import os
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tb"))

import gen_vectors as bench  # noqa: E402
from gen_vectors import (  # noqa: E402
    ALLOC_DROPPED, RING_PERIOD_PS, THRESHOLD, TRAIN_DROPPED, Env, Schedule, distinct_sets, entry_fields,
    make_pc, new_load, protect_set, read_package, ring_ledger, ring_write_wait, store_plan)

bench.COMMAND = "make directed"


def reach_three(env, newcomer):
    """Attempts of a new load of a protected set until the allocation count is three."""
    attempts = 3 - env.model.starve
    if attempts:
        _, _, dropped, _ = new_load(env, newcomer, attempts)
        assert dropped == attempts, (attempts, dropped)
    assert env.model.starve == 3 and env.table_entry(newcomer) is None, env.model.starve
    return attempts


def count_held(env, protected, tag, allocate, case):
    """Count at three through allocate(), after which the new load must take a way at its next attempt."""
    protect_set(env, protected, tag)
    newcomer = make_pc(protected, tag + 0x10, env.rng)
    attempts = reach_three(env, newcomer)
    allocate()
    assert env.model.starve == 3, env.model.starve
    kept, count, dropped, _ = new_load(env, newcomer, 12)
    assert dropped == 0 and env.table_entry(newcomer) is not None, (dropped, env.table_entry(newcomer))
    env.notes.append("count at three after %d attempts, %s, then the new load 12 times: %d of %d kept, "
                     "ALLOC_DROPPED +%d" % (attempts, case, kept, count, dropped))


def allocate_one(env, pc):
    _, _, dropped, _ = new_load(env, pc, 1)
    assert dropped == 0 and env.table_entry(pc) is not None, (dropped, env.table_entry(pc))


def run_alloc_count(env):
    """An allocation that finds its victim, or no way at all, while the count is three leaves it at three."""
    rng = env.rng
    env.start()
    env.after_sweep()
    sets = distinct_sets(rng, 6)

    # protect 3: the victim is a way below the threshold in a full set
    for k in range(4):
        allocate_one(env, make_pc(sets[1], 0x310 + k, rng))
    assert all(entry_fields(word)[0] and entry_fields(word)[2] < 3 for word in env.model.table[sets[1]])
    count_held(env, sets[0], 0x300, lambda: allocate_one(env, make_pc(sets[1], 0x314, rng)),
               "an allocation below the threshold in a full set")

    # protect 0: every valid way is protected, and the victim is an empty way
    ring_write_wait(env, THRESHOLD, 0x1)
    assert not any(entry_fields(word)[0] for word in env.model.table[sets[3]])
    count_held(env, sets[2], 0x320, lambda: allocate_one(env, make_pc(sets[3], 0x334, rng)),
               "protect 0, an allocation into an empty way")
    ring_write_wait(env, THRESHOLD, 0xD)

    # five new loads of an empty set in five cycles: the fifth request finds all four ways written since its
    # lookup, so it has no eligible way and no victim
    def burst():
        pcs = [make_pc(sets[5], 0x350 + k, rng) for k in range(5)]
        plan = Schedule(env)
        for offset, pc in enumerate(pcs, start=4):
            plan.occurrence(offset, 0, pc, store_plan(env, 0xFF, env.fresh_dw(), -2, 0), -1, "burst")
        before = list(env.model.counters)
        plan.run(80)
        env.drain()
        dropped = [env.model.counters[k] - before[k] for k in (TRAIN_DROPPED, ALLOC_DROPPED)]
        written = [env.table_entry(pc) is not None for pc in pcs]
        assert dropped == [0, 1] and written == [True] * 4 + [False], (dropped, written)

    count_held(env, sets[4], 0x340, burst, "a request with every way of its set written since its lookup")


RUNS = [
    ("alloc_count", run_alloc_count, 21),
]


def main():
    parser = argparse.ArgumentParser(description="generate the directed runs' vectors from the reference model")
    parser.add_argument("--out", required=True)
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "stlf_pkg.sv"))
    args = parser.parse_args()

    fwd_entries, sq_entries = read_package(args.package)
    os.makedirs(args.out, exist_ok=True)
    failed = []
    for name, function, seed in RUNS:
        env = Env(name, fwd_entries, sq_entries, seed, ring_period=RING_PERIOD_PS)
        function(env)
        env.sim.check_phases(env.cycle)
        core, ring = env.write_files(args.out)
        print("%-12s %6d core cycles %5d ring cycles" % (name, core, ring))
        for text, count in sorted(Counter(note[2] for note in env.model.notes).items()):
            print("    open point reached %d times: %s" % (count, text))
        for text in env.notes:
            print("    " + text)
        problems, summary = ring_ledger(env.ring.rows, env.node)
        print("    ring: " + summary)
        for text in problems[:10]:
            print("    RING LEDGER: " + text)
        if problems:
            failed.append(name)
    if failed:
        sys.exit("directed runs failed in " + ", ".join(failed))


if __name__ == "__main__":
    main()
