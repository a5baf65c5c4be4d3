#!/usr/bin/env python3
import argparse
import itertools
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from harq_ref import Feedback, Grant, Job, Release, Result, Top  # noqa: E402

# The model counts ticks from the RESET and TICK_DIV lines, so its cut-off can
# be off by one tick for the prescaler phase, plus up to 48 cycles for the reset
# synchronizer, the register crossing and the job and result pipelines. A
# timeout, a dropped job or a discarded result is accepted only from that much
# before the model's cut-off on.
PIPELINE_SLACK = 48

# A result this close before a feedback word may or may not have been merged.
RESULT_SLACK = 16

MAX_CHOICES = 4096
WIDTHS = {"GRANT": 20, "JOB": 24, "RESULT": 12, "FB": 16, "OCC": 8}


class TraceError(Exception):
    pass


class TimeBase:
    def __init__(self):
        self.restart(0)

    def restart(self, cycle):
        self.segments = [(cycle, 0, 799)]

    def set_div(self, cycle, div):
        self.segments.append((cycle, self.ticks(cycle), div))

    def segment(self, cycle):
        chosen = self.segments[0]
        for item in self.segments:
            if item[0] <= cycle:
                chosen = item
        return chosen

    def ticks(self, cycle):
        start, ticks, div = self.segment(cycle)
        return ticks + max(cycle - start, 0) // (div + 1)

    def cycle_of(self, target):
        for index, (start, ticks, div) in enumerate(self.segments):
            reach = start + max(target - ticks, 0) * (div + 1)
            end = self.segments[index + 1][0] if index + 1 < len(self.segments) else None
            if end is None or reach < end:
                return reach
        raise AssertionError("unreachable")

    def slack(self, cycle):
        return PIPELINE_SLACK + self.segment(cycle)[2] + 1


class Active:
    def __init__(self, plan, grant_cycle, target):
        self.plan = plan
        self.grant_cycle = grant_cycle
        self.cutoff_ticks = target
        self.expected = list(plan.jobs)
        self.results = defaultdict(list)


class Checker:
    def __init__(self):
        self.top = Top()
        self.time = TimeBase()
        self.pending = defaultdict(list)
        self.active = {}
        self.retired = defaultdict(list)
        self.taking = set()
        self.decoding = defaultdict(list)
        self.counts = defaultdict(int)

    def reset_core(self, cycle):
        self.top.reset()
        self.time.restart(cycle)
        self.pending.clear()
        self.active.clear()
        self.retired.clear()
        self.taking.clear()
        self.decoding.clear()

    # A grant waits until every job of the one before it has its result or
    # was dropped. A drop is not in the trace, so while some of those jobs
    # have not been seen the grant starts only when its own job or word shows
    # that they were dropped, but a job that a decoder took holds it until its
    # result.
    def activate(self, key, cycle, shown=False):
        if key in self.active or not self.pending[key]:
            return
        if self.decoding[key]:
            if shown:
                job = self.decoding[key][0]
                raise TraceError(f"a grant starts while job {job} of the grant before it "
                                 f"waits for its result")
            return
        if key in self.taking and not shown:
            return
        self.taking.discard(key)
        for plan, pool in self.retired[key]:
            for job in pool:
                self.top.parts[key[0]].job_done(plan, job, dispatched=False)
            pool.clear()
        grant_cycle, grant = self.pending[key].pop(0)
        plan = self.top.parts[grant.carrier].start(grant)
        now_ticks = self.time.ticks(grant_cycle)
        ahead = (plan.cutoff - now_ticks) & 0xFFFF
        if ahead >= 0x8000:
            ahead -= 0x10000
        self.active[key] = Active(plan, grant_cycle, now_ticks + ahead)

    def grant(self, cycle, word):
        grant = Grant.decode(word)
        key = (grant.carrier, grant.process, grant.tb)
        self.pending[key].append((cycle, grant))
        self.activate(key, cycle)
        self.counts["grants"] += 1

    # a job is seen when a decoder takes it, so it was dispatched
    def job(self, cycle, word):
        job = Job.decode(word)
        key = (job.carrier, job.process, job.tb)
        owners = [(plan, pool) for plan, pool in self.retired[key] if job in pool]
        if not owners:
            self.activate(key, cycle, shown=True)
        if key in self.active and job in self.active[key].expected:
            owners.append((self.active[key].plan, self.active[key].expected))
        if not owners:
            raise TraceError(f"job {word:024x} is not expected from the grants so far: {job}")
        plan, pool = owners[-1]
        pool.remove(job)
        self.top.parts[job.carrier].job_done(plan, job, dispatched=True)
        self.decoding[key].append(job)
        self.counts["jobs"] += 1

    # A result of a grant whose word has left merges nowhere, but it still
    # resolves its job if it is the first.
    def result(self, cycle, word):
        result = Result.decode(word)
        key = (result.carrier, result.process, result.tb)
        self.counts["results"] += 1
        for job in self.decoding[key]:
            if (job.cbg, job.cb, job.gen) == (result.cbg, result.cb, result.gen):
                self.decoding[key].remove(job)
                break
        active = self.active.get(key)
        opening = active.plan.openings.get(result.cbg) if active else None
        if opening is not None and opening.gen == result.gen and result.cb in opening.work:
            active.results[result.cbg].append((cycle, result))
        else:
            for plan, _ in reversed(self.retired[key]):
                retired = plan.openings.get(result.cbg)
                if retired is not None and not retired.freed and retired.gen == result.gen:
                    self.top.parts[result.carrier].merge(plan, result)
                    break
        self.activate(key, cycle)

    def cbg_choices(self, active, opening, cycle):
        cut_cycle = self.time.cycle_of(active.cutoff_ticks)
        slack = self.time.slack(cycle)
        cutoff_possible = cycle >= cut_cycle - slack

        # results of one cycle merge together, and a closed CBG takes no more
        groups = []
        for arrival, result in active.results[opening.cbg]:
            if arrival > cut_cycle + slack:
                continue
            if groups and groups[-1][0] == arrival:
                groups[-1][1].append(result)
            else:
                groups.append((arrival, [result]))
        certain = sum(1 for arrival, _ in groups
                      if arrival < cut_cycle - slack and arrival <= cycle - RESULT_SLACK)

        choices = []
        for count in range(len(groups), certain - 1, -1):
            merged = []
            covered = set()
            for _, results in groups[:count]:
                if covered >= opening.work:
                    break
                merged.extend(results)
                covered.update(result.cb for result in results)
            missing = opening.work - covered
            if missing and not cutoff_possible:
                continue
            passed = opening.earlier_passed
            for result in merged:
                if result.crc_pass:
                    passed |= 1 << result.cb
            all_passed = passed == (1 << (opening.cb_count_m1 + 1)) - 1
            max_iter = max((result.iterations for result in merged), default=0)
            choice = (int(all_passed), int(bool(missing)), max_iter, tuple(merged))
            if choice not in choices:
                choices.append(choice)
        return choices

    def feedback(self, cycle, word):
        fb = Feedback.decode(word)
        key = (fb.carrier, fb.process, fb.tb)
        self.activate(key, cycle, shown=True)
        active = self.active.get(key)
        if active is None:
            raise TraceError(f"feedback {word:016x} for no grant in flight: {fb}")
        plan = active.plan
        part = self.top.parts[fb.carrier]
        openings = list(plan.openings.values())
        options = [self.cbg_choices(active, opening, cycle) for opening in openings]
        combinations = 1
        for choice in options:
            combinations *= max(len(choice), 1)
        if combinations > MAX_CHOICES:
            raise TraceError(f"feedback {word:016x} has {combinations} readings, too many to check")

        base_ack = plan.skipped | plan.not_sent_ack
        grant = plan.grant
        picked = None
        for combination in itertools.product(*options):
            ack = base_ack
            timeout = 0
            max_iter = 0
            for opening, (cbg_ack, cbg_timeout, cbg_iter, _) in zip(openings, combination):
                ack |= cbg_ack << opening.cbg
                timeout |= cbg_timeout << opening.cbg
                max_iter = max(max_iter, cbg_iter)
            expected = Feedback(carrier=fb.carrier, process=grant.process, tb=grant.tb,
                                ndi=grant.ndi, ack=ack, timeout=timeout,
                                cbg_count_m1=grant.cbg_count_m1, deadline=grant.deadline,
                                max_iter=max_iter)
            if expected == fb:
                picked = combination
                break
        if picked is None:
            readings = []
            for combination in itertools.product(*options):
                ack = base_ack
                timeout = 0
                for opening, choice in zip(openings, combination):
                    ack |= choice[0] << opening.cbg
                    timeout |= choice[1] << opening.cbg
                readings.append(f"ack {ack:02x} timeout {timeout:02x}")
            raise TraceError(f"feedback {word:016x} ({fb}) differs from the model, "
                             f"which allows {', '.join(readings) or 'no word yet'}")

        # results that did not merge come after the close
        for opening, (_, _, _, merged) in zip(openings, picked):
            for result in merged:
                part.merge(plan, result)
            part.close(plan, opening.cbg, timed_out=True)
            taken = {id(result) for result in merged}
            for _, result in active.results[opening.cbg]:
                if id(result) not in taken:
                    part.merge(plan, result)
        self.retired[key].append((plan, active.expected))
        if active.expected:
            self.taking.add(key)
        del self.active[key]
        self.counts["feedback"] += 1
        self.activate(key, cycle)

    def line(self, text):
        items = text.split()
        if len(items) < 3 or items[0] != "TRACE":
            return
        cycle = int(items[1])
        kind = items[2]
        if kind == "RESET":
            if items[3:] == ["core"]:
                self.reset_core(cycle)
            elif items[3:] != ["reg"]:
                raise TraceError(f"unknown reset {' '.join(items[3:])}")
            return
        if kind == "REGW":
            address = int(items[3], 16)
            data = int(items[4], 16)
            self.top.write_register(address, data)
            if address == 0x0008:
                self.time.set_div(cycle, data & 0xFFFF)

            # an accepted BIST start clears the CBG state, as the bank clear does
            idle = not self.active and not any(self.pending.values())
            if address == 0x0024 and data & 1 and idle:
                for part in self.top.parts:
                    part.reset(registers=False)
            return
        if kind not in WIDTHS:
            raise TraceError(f"unknown transaction {kind}")
        digits = items[-1]
        if len(digits) != WIDTHS[kind]:
            raise TraceError(f"{kind} word {digits} is not {WIDTHS[kind]} hex digits")
        word = int(digits, 16)
        if kind == "GRANT":
            self.grant(cycle, word)
        elif kind == "JOB":
            self.job(cycle, word)
        elif kind == "RESULT":
            self.result(cycle, word)
        elif kind == "FB":
            self.feedback(cycle, word)
        else:
            self.top.release(Release.decode(word))
            self.counts["releases"] += 1


def check(lines):
    checker = Checker()
    for number, text in enumerate(lines, 1):
        try:
            checker.line(text)
        except (TraceError, ValueError, IndexError) as error:
            raise TraceError(f"line {number}: {text.strip()}: {error}") from None
    return checker


def main():
    parser = argparse.ArgumentParser(description="Replay a testbench trace through the reference model.")
    parser.add_argument("trace", help="trace file, or - for standard input")
    args = parser.parse_args()
    stream = sys.stdin if args.trace == "-" else open(args.trace)
    with stream:
        try:
            checker = check(stream)
        except TraceError as error:
            print(f"TRACE CHECK FAIL {error}")
            return 1
    counts = checker.counts
    if counts["grants"] == 0:
        print("TRACE CHECK FAIL no grant in the trace")
        return 1
    in_flight = len(checker.active) + sum(len(items) for items in checker.pending.values())
    print(f"TRACE CHECK PASS {counts['grants']} grants, {counts['jobs']} jobs, "
          f"{counts['results']} results, {counts['feedback']} feedback words, "
          f"{in_flight} grants still in flight at the end")
    return 0


if __name__ == "__main__":
    sys.exit(main())
