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
    ALLOC_DROPPED, RING_PERIOD_PS, THRESHOLD, TRAIN_DROPPED, Env, Schedule, distinct_sets, entry_fields, make_pc, new_load, protect_set, read_package,
    ring_ledger, ring_write_wait, store_plan)

bench.COMMAND = "make directed"


def reach_three(env, newcomer):
    """Attempts of a new load of a protected set until the allocation count is three."""
    attempts = 3 - env.model.starve
    if attempts:
        _, _, dropped, _ = new_load(env, newcomer, attempts)
        assert dropped == attempts, (attempts, dropped)
    assert env.model.starve == 3 and env.table_entry(newcomer) is None, env.model.starve
    return attempts


def takes_next(env, newcomer, note):
    """The new load runs 12 times and must take a way at its first attempt."""
    kept, count, dropped, _ = new_load(env, newcomer, 12)
    assert dropped == 0 and env.table_entry(newcomer) is not None, (dropped, env.table_entry(newcomer))
    env.notes.append("%s: %d of %d kept, ALLOC_DROPPED +%d" % (note, kept, count, dropped))


def run_alloc_count(env):
    """An allocation that finds its victim while the allocation count is three leaves the count at three."""
    rng = env.rng
    env.start()
    env.after_sweep()
    sets = distinct_sets(rng, 6)

    # protect 3: the victim is a way below the threshold in a full set
    protect_set(env, sets[0], 0x300)
    fillers = [make_pc(sets[1], 0x310 + k, rng) for k in range(4)]
    for pc in fillers:
        _, _, dropped, _ = new_load(env, pc, 1)
        assert dropped == 0 and env.table_entry(pc) is not None, (dropped, env.table_entry(pc))
    newcomer = make_pc(sets[0], 0x320, rng)
    attempts = reach_three(env, newcomer)
    assert all(entry_fields(word)[0] and entry_fields(word)[2] < 3 for word in env.model.table[sets[1]])
    unprotected = make_pc(sets[1], 0x321, rng)
    _, _, dropped, _ = new_load(env, unprotected, 1)
    assert dropped == 0 and env.table_entry(unprotected) is not None and env.model.starve == 3
    takes_next(env, newcomer, "protect 3, count at three after %d attempts, an allocation below the "
               "threshold in a full set, then the new load 12 times" % attempts)

    # protect 0: every valid way is protected, and the victim is an empty way
    ring_write_wait(env, THRESHOLD, 0x1)
    protect_set(env, sets[2], 0x330)
    newcomer = make_pc(sets[2], 0x340, rng)
    attempts = reach_three(env, newcomer)
    assert not any(entry_fields(word)[0] for word in env.model.table[sets[3]])
    fresh = make_pc(sets[3], 0x341, rng)
    _, _, dropped, _ = new_load(env, fresh, 1)
    assert dropped == 0 and env.table_entry(fresh) is not None and env.model.starve == 3
    takes_next(env, newcomer, "protect 0, count at three after %d attempts, an allocation into an "
               "empty way, then the new load 12 times" % attempts)
    ring_write_wait(env, THRESHOLD, 0xD)

    # five new loads of an empty set in five cycles: the fifth request finds all four ways written since its
    # lookup, so it has no eligible way and no victim, and the count stays at three
    protect_set(env, sets[4], 0x350)
    newcomer = make_pc(sets[4], 0x360, rng)
    attempts = reach_three(env, newcomer)
    burst = [make_pc(sets[5], 0x370 + k, rng) for k in range(5)]
    plan = Schedule(env)
    for offset, pc in enumerate(burst, start=4):
        plan.occurrence(offset, 0, pc, store_plan(env, 0xFF, env.fresh_dw(), -2, 0), -1, "burst")
    before = list(env.model.counters)
    plan.run(80)
    env.drain()
    dropped = [env.model.counters[k] - before[k] for k in (TRAIN_DROPPED, ALLOC_DROPPED)]
    written = [env.table_entry(pc) is not None for pc in burst]
    assert dropped == [0, 1] and written == [True] * 4 + [False] and env.model.starve == 3, (dropped, written)
    takes_next(env, newcomer, "count at three after %d attempts, a request with every way of its set "
               "written since its lookup, then the new load 12 times" % attempts)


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
