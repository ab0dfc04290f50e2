#!/usr/bin/env python3
"""Hits lost at a full region under the workload's traffic, and the rated occupancy that follows from it."""
import argparse
import math
import sys

AGE_LIMIT = 120


class Traffic:
    """The west link as the workload drives it, seen from one region.

    Time runs in link words. Word s starts at s / word_rate and carries the crossing counter's value
    floor(s * crossing_rate / word_rate). The trigger words are spread evenly at trigger_rate, and every other
    word is a hit for this region with probability rate / (word_rate - trigger_rate), which is what a hit
    sent with a random region does when 32 regions share the hit words. A hit's tag is the crossing count of
    its word, and a trigger's tag lies latency crossings behind it. Both reach the regions about ten core
    cycles after their word, so we let each act in its own word.
    """

    def __init__(self, args, rate):
        self.args = args
        self.hit_chance = rate / (args.word_rate - args.trigger_rate)

    def crossing(self, word):
        return math.floor(word * self.args.crossing_rate / self.args.word_rate)

    def is_trigger(self, word):
        ratio = self.args.trigger_rate / self.args.word_rate
        return math.floor((word + 1) * ratio) > math.floor(word * ratio)

    def drops(self, trigger_tag, now, tag):
        """Whether a trigger broadcast at now frees an entry: read out by its tag, or dropped by the window."""
        if now - trigger_tag > AGE_LIMIT:
            return False
        return tag == trigger_tag or trigger_tag - tag > self.args.window

    def death(self, word, tag):
        """The word in which an entry stored in this word leaves its region."""
        later = word
        while True:
            later += 1
            now = self.crossing(later)
            if now - tag > AGE_LIMIT:
                return later
            if self.is_trigger(later) and self.drops(now - self.args.latency, now, tag):
                return later


def loss_periodic(args, depth, rate):
    """Fraction of hits lost at a full region with evenly spaced triggers.

    The entries' fates are fixed when they are stored, so the state of the region is the sorted tuple of the
    words in which its entries leave. We step the distribution of that state word by word, let it settle over
    the first warm_us and count expected losses and hits over the next measure_us.
    """
    traffic = Traffic(args, rate)
    warm = round(args.warm_us * args.word_rate)
    total = warm + round(args.measure_us * args.word_rate)
    states = {(): 1.0}
    lost = 0.0
    hits = 0.0
    for word in range(total):
        counted = word >= warm
        following = {}

        def add(state, chance):
            following[state] = following.get(state, 0.0) + chance

        if traffic.is_trigger(word):
            for state, chance in states.items():
                add(tuple(leave for leave in state if leave > word), chance)
        else:
            death = traffic.death(word, traffic.crossing(word))
            p = traffic.hit_chance
            for state, chance in states.items():
                kept = tuple(leave for leave in state if leave > word)
                if len(kept) < depth:
                    add(tuple(sorted(kept + (death,))), chance * p)
                    add(kept, chance * (1.0 - p))
                else:
                    add(kept, chance)
                    if counted:
                        lost += chance * p
            if counted:
                hits += p
        states = following
    return lost / hits


def loss_random(args, depth, rate):
    """Fraction of hits lost with triggers at random words, estimated over many regions at once.

    Returns the estimate and its count of lost hits. The model above needs each entry's fate when it is
    stored, which random triggers do not give, so this one draws the traffic instead.
    """
    import numpy as np

    generator = np.random.default_rng(args.seed)
    regions = args.replicas
    tags = np.zeros((regions, depth), dtype=np.int64)
    valid = np.zeros((regions, depth), dtype=bool)
    trigger_chance = args.trigger_rate / args.word_rate
    hit_chance = rate / (args.word_rate - args.trigger_rate)
    warm = round(args.warm_us * args.word_rate)
    total = warm + round(args.measure_us * args.word_rate)
    lost = 0
    hits = 0
    for word in range(total):
        now = math.floor(word * args.crossing_rate / args.word_rate)
        valid &= now - tags <= AGE_LIMIT

        trigger = generator.random(regions) < trigger_chance
        current = now - args.latency
        if args.latency <= AGE_LIMIT:
            freed = (tags == current) | (current - tags > args.window)
            valid &= ~(trigger[:, None] & freed)

        hit = ~trigger & (generator.random(regions) < hit_chance)
        full = valid.all(axis=1)
        if word >= warm:
            hits += int(hit.sum())
            lost += int((hit & full).sum())
        stored = np.nonzero(hit & ~full)[0]
        entry = np.argmin(valid[stored], axis=1)
        tags[stored, entry] = now
        valid[stored, entry] = True
    if hits == 0:
        sys.exit("occupancy_model: no hit drawn, give a higher rate or a longer --measure-us")
    return lost / hits, lost


def expected_lost(args, depth, rate):
    return loss_periodic(args, depth, rate) * rate * args.regions * args.run_us


def rated(args, depth):
    """Highest hit rate per region at which the workload run expects fewer than args.expected lost hits."""
    low = 0.0
    high = args.word_rate - args.trigger_rate
    if expected_lost(args, depth, high) < args.expected:
        return high
    while high - low > 1e-4:
        middle = (low + high) / 2
        if expected_lost(args, depth, middle) < args.expected:
            low = middle
        else:
            high = middle
    return low


def check(args):
    problems = []
    if args.depth is not None and args.depth < 1:
        problems.append(f"--depth {args.depth}: a region needs at least one entry")
    if args.rate is not None and args.rate <= 0:
        problems.append(f"--rate {args.rate}: the hit rate must be positive")
    for name in ["word_rate", "crossing_rate", "trigger_rate", "run_us", "warm_us", "measure_us", "expected"]:
        if getattr(args, name) <= 0:
            problems.append(f"--{name.replace('_', '-')} {getattr(args, name)}: must be positive")
    if args.trigger_rate >= args.word_rate:
        problems.append("--trigger-rate must be below --word-rate, the triggers leave no word for hits")
    elif args.rate is not None and args.rate > args.word_rate - args.trigger_rate:
        problems.append(f"--rate {args.rate}: one region cannot take more than every hit word "
                        f"({args.word_rate - args.trigger_rate:g} per us)")
    if args.latency < 0:
        problems.append(f"--latency {args.latency}: must not be negative")
    if not 0 <= args.window <= 127:
        problems.append(f"--window {args.window}: WINDOW is 0 to 127")
    elif args.latency >= 0 and args.latency + args.window > AGE_LIMIT:
        problems.append(f"--latency {args.latency} plus --window {args.window} exceeds {AGE_LIMIT} crossings")
    if args.regions < 1 or args.replicas < 1:
        problems.append("--regions and --replicas must be at least 1")
    if args.triggers == "random" and args.rate is None:
        problems.append("--triggers random needs --rate, the rated occupancy is searched with periodic triggers")
    for problem in problems:
        print(f"occupancy_model: error: {problem}", file=sys.stderr)
    if problems:
        sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depth", type=int, help="entries per region (default: rated occupancy for 3, 4 and 5)")
    parser.add_argument("--rate", type=float, help="hits per region per us (default: search the rated occupancy)")
    parser.add_argument("--triggers", choices=["periodic", "random"], default="periodic")
    parser.add_argument("--trigger-rate", type=float, default=1.0, help="MHz")
    parser.add_argument("--latency", type=int, default=12, help="crossings from the trigger's tag to its word")
    parser.add_argument("--window", type=int, default=8, help="WINDOW in crossings")
    parser.add_argument("--crossing-rate", type=float, default=40.0, help="MHz")
    parser.add_argument("--word-rate", type=float, default=25.0, help="west link words per us")
    parser.add_argument("--regions", type=int, default=32)
    parser.add_argument("--run-us", type=float, default=30.0, help="length of the workload run")
    parser.add_argument("--expected", type=float, default=0.01,
                        help="expected hits lost in the run at the rated occupancy")
    parser.add_argument("--warm-us", type=float, default=10.0)
    parser.add_argument("--measure-us", type=float, help="default: 40 with periodic triggers, 400 with random ones")
    parser.add_argument("--replicas", type=int, default=20000, help="regions drawn with random triggers")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.measure_us is None:
        args.measure_us = 400.0 if args.triggers == "random" else 40.0
    check(args)

    print(f"triggers {args.triggers} at {args.trigger_rate:g} MHz, latency {args.latency} crossings, "
          f"WINDOW {args.window}, crossings at {args.crossing_rate:g} MHz, {args.word_rate:g} words per us")

    if args.rate is not None:
        depth = args.depth or 4
        if args.triggers == "random":
            fraction, count = loss_random(args, depth, args.rate)
            print(f"depth {depth}, {args.rate:g} hits per region per us: {fraction:.3g} of the hits lost "
                  f"({count} lost in {args.replicas} regions over {args.measure_us:g} us)")
        else:
            fraction = loss_periodic(args, depth, args.rate)
            print(f"depth {depth}, {args.rate:g} hits per region per us: {fraction:.3g} of the hits lost, "
                  f"{fraction * args.rate * args.regions * args.run_us:.3g} expected in a {args.run_us:g} us run")
        return

    print(f"rated occupancy: the highest rate at which a {args.run_us:g} us run over {args.regions} regions "
          f"expects fewer than {args.expected:g} lost hits")
    print(f"{'depth':>5}  {'hits/region/us':>14}  {'hits/us':>8}  {'lost fraction':>13}")
    for depth in [args.depth] if args.depth else [3, 4, 5]:
        rate = rated(args, depth)
        print(f"{depth:>5}  {rate:>14.3f}  {rate * args.regions:>8.2f}  {loss_periodic(args, depth, rate):>13.2e}")


if __name__ == "__main__":
    main()
