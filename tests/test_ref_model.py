import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import check_trace  # noqa: E402
from harq_ref import (Feedback, Grant, Job, Partition, Release, Result, Top,  # noqa: E402
                      earlier, reached)

CASES = ROOT / "tests" / "cases"


def configured_partition():
    part = Partition()
    part.write_register(0x00, 0x10000)
    part.write_register(0x04, 2)
    part.write_register(0x08, 4)
    return part


def first_grant(**changes):
    grant = Grant(process=3, tb=0, ndi=1, rv=0, cbgti=0b11, cbg_count_m1=1, cb_count_m1=1,
                  deadline=100, footprint=20, zc=384, max_iter=8, filler=12)
    return grant.replace(**changes)


def result_for(job, crc_pass, iterations=4):
    return Result(carrier=job.carrier, process=job.process, tb=job.tb, cbg=job.cbg, cb=job.cb,
                  gen=job.gen, crc_pass=crc_pass, iterations=iterations)


def run(part, grant, outcomes):
    plan = part.start(grant)
    for job in plan.jobs:
        if (job.cbg, job.cb) in outcomes:
            part.merge(plan, result_for(job, outcomes[(job.cbg, job.cb)]))
    part.reach_cutoff(plan)
    return plan, part.feedback(plan)


# word layouts

def test_grant_fields_decode_from_their_bits():
    word = (5 | 3 << 3 | 1 << 7 | 1 << 8 | 2 << 9 | 0b101 << 11 | 1 << 19 | 2 << 20
            | 7 << 23 | 0xBEEF << 28 | 300 << 44 | 1 << 54 | 384 << 55 | 10 << 64 | 99 << 69)
    grant = Grant.decode(word)
    assert (grant.carrier, grant.process, grant.tb, grant.ndi, grant.rv) == (5, 3, 1, 1, 2)
    assert (grant.cbgti, grant.cbgfi, grant.cbg_count_m1, grant.cb_count_m1) == (0b101, 1, 2, 7)
    assert (grant.deadline, grant.footprint, grant.bg, grant.zc) == (0xBEEF, 300, 1, 384)
    assert (grant.max_iter, grant.filler) == (10, 99)
    assert grant.encode() == word


def test_feedback_word_bits():
    fb = Feedback(carrier=5, process=3, tb=1, ndi=1, ack=0b10, timeout=0b01, cbg_count_m1=1,
                  deadline=0x1234, max_iter=7)
    assert fb.encode() == 0x7123_4202_059D
    assert Feedback.decode(0x7123_4202_059D) == fb


def test_job_and_result_share_the_tag_bits():
    job = Job(carrier=2, process=9, tb=1, cbg=6, cb=31, gen=3)
    result = Result(carrier=2, process=9, tb=1, cbg=6, cb=31, gen=3, crc_pass=1, iterations=17)
    assert job.encode() & 0x3FFFF == result.encode() & 0x3FFFF
    assert result.encode() >> 18 == 1 | 17 << 1


def test_release_word():
    assert Release.decode(0x0000_1F43) == Release(carrier=3, units=1000)


# ticks and cut-off

def test_cutoff_is_deadline_less_lead_modulo_ticks():
    part = configured_partition()
    plan = part.start(first_grant(deadline=2))
    assert plan.cutoff == 0xFFFE
    assert {job.deadline for job in plan.jobs} == {0xFFFE}


def test_serial_number_order_across_the_wrap():
    assert earlier(0xFFFF, 0x0001)
    assert not earlier(0x0001, 0xFFFF)
    assert reached(0x0001, 0xFFFE)
    assert not reached(0xFFFD, 0xFFFE)
    assert reached(0xFFFE, 0xFFFE)


# flush or combine

def test_first_grant_flushes_every_code_block():
    part = configured_partition()
    plan = part.start(first_grant())
    jobs = sorted(plan.jobs, key=lambda job: (job.cbg, job.cb))
    # index {3, 0, cbg} is 48 or 49, shifted by 5 + CB_SHIFT = 7
    assert [job.sb_addr for job in jobs] == [0x11800, 0x11804, 0x11880, 0x11884]
    assert {(job.combine, job.gen, job.charge, job.deadline) for job in jobs} == {(0, 1, 20, 96)}


def test_retransmission_combines_only_failed_code_blocks():
    part = configured_partition()
    run(part, first_grant(), {(0, 0): 1, (0, 1): 0, (1, 0): 1, (1, 1): 1})
    plan = part.start(first_grant(rv=2, cbgti=0b01))
    assert [(job.cbg, job.cb, job.combine, job.gen, job.rv, job.sb_addr) for job in plan.jobs] == [
        (0, 1, 1, 2, 2, 0x11804)]


def test_cbgfi_flushes_a_passed_cbg():
    part = configured_partition()
    run(part, first_grant(), {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 1})
    plan = part.start(first_grant(cbgti=0b01, cbgfi=1))
    assert [(job.cbg, job.cb, job.combine, job.gen) for job in plan.jobs] == [
        (0, 0, 0, 2), (0, 1, 0, 2)]


def test_ndi_toggle_flushes_and_moves_the_base():
    part = configured_partition()
    run(part, first_grant(), {(0, 0): 1, (0, 1): 0, (1, 0): 0, (1, 1): 0})
    part.write_register(0x00, 0x20000)
    plan = part.start(first_grant(ndi=0))
    assert len(plan.jobs) == 4
    assert {job.combine for job in plan.jobs} == {0}
    assert min(job.sb_addr for job in plan.jobs) == 0x21800


def test_new_data_transmits_every_cbg():
    part = configured_partition()
    run(part, first_grant(), {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 1})
    plan = part.start(first_grant(ndi=0, cbgti=0b01))
    assert sorted((job.cbg, job.cb) for job in plan.jobs) == [(0, 0), (0, 1), (1, 0), (1, 1)]


def test_cbgti_above_the_cbg_count_is_ignored():
    part = configured_partition()
    plan = part.start(first_grant(cbgti=0xFF, cbg_count_m1=0))
    assert {job.cbg for job in plan.jobs} == {0}


# skipping passed CBGs

def test_passed_cbg_is_skipped_and_acknowledged():
    part = configured_partition()
    _, fb = run(part, first_grant(), {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 0})
    assert (fb.ack, fb.timeout) == (0b01, 0)
    plan, fb = run(part, first_grant(rv=3), {(1, 1): 1})
    assert [(job.cbg, job.cb) for job in plan.jobs] == [(1, 1)]
    assert plan.skipped == 0b01
    assert (fb.ack, fb.timeout) == (0b11, 0)


def test_cbg_not_transmitted_reports_its_flop():
    part = configured_partition()
    run(part, first_grant(), {(0, 0): 1, (0, 1): 1, (1, 0): 0, (1, 1): 1})
    _, fb = run(part, first_grant(cbgti=0b10), {(1, 0): 0})
    assert fb.ack == 0b01


# occupancy charging

def test_held_buffer_is_charged_only_its_growth():
    part = configured_partition()
    run(part, first_grant(), {(0, 0): 1, (0, 1): 0, (1, 0): 1, (1, 1): 1})
    grown, _ = run(part, first_grant(cbgti=0b01, footprint=24), {(0, 1): 0})
    assert [job.charge for job in grown.jobs] == [4]
    shrunk = part.start(first_grant(cbgti=0b01, footprint=16))
    assert [job.charge for job in shrunk.jobs] == [0]
    assert part.cbg_state(3, 0, 0).desc.footprint == 24


def test_cbg_closed_at_cutoff_is_charged_in_full():
    part = configured_partition()
    _, fb = run(part, first_grant(), {(0, 0): 1, (1, 0): 1, (1, 1): 1})
    assert fb.timeout == 0b01
    assert not part.cbg_state(3, 0, 0).held
    plan = part.start(first_grant(cbgti=0b01))
    assert [(job.cb, job.combine, job.charge) for job in plan.jobs] == [(1, 1, 20)]


def test_code_block_above_the_held_count_is_charged_in_full():
    part = configured_partition()
    run(part, first_grant(cb_count_m1=0), {(0, 0): 0, (1, 0): 1})
    plan = part.start(first_grant(ndi=0, cb_count_m1=1, cbgti=0b01))
    charges = {(job.cbg, job.cb): job.charge for job in plan.jobs}
    assert charges == {(0, 0): 0, (0, 1): 20, (1, 0): 20, (1, 1): 20}


def test_held_retransmission_fits_a_budget_of_one_footprint():
    top = Top()
    top.write_register(0x0040, 20)
    top.write_register(0x0014, 20)
    part = top.parts[0]
    part.write_register(0x08, 4)
    plan = part.start(first_grant(cbgti=0b01, cbg_count_m1=0, cb_count_m1=0))
    assert top.offer(plan.jobs[0], now=0) == "dispatched"
    assert (top.carrier_free[0], top.global_free) == (0, 0)
    part.merge(plan, result_for(plan.jobs[0], 0))
    retransmission = part.start(first_grant(cbgti=0b01, cbg_count_m1=0, cb_count_m1=0))
    assert retransmission.jobs[0].charge == 0
    assert top.offer(retransmission.jobs[0], now=0) == "dispatched"


# generations and results

def test_generation_bumps_at_every_opening_and_wraps():
    part = configured_partition()
    gens = []
    for ndi in (1, 1, 0, 0, 1):
        plan, _ = run(part, first_grant(ndi=ndi, cbgti=0b01, cbg_count_m1=0), {})
        gens.append(plan.jobs[0].gen)
    assert gens == [1, 2, 3, 0, 1]


def test_stale_result_is_discarded_and_counted():
    part = configured_partition()
    old, _ = run(part, first_grant(cbgti=0b01, cbg_count_m1=0, cb_count_m1=0), {})
    new = part.start(first_grant(cbgti=0b01, cbg_count_m1=0, cb_count_m1=0))
    assert not part.merge(new, result_for(old.jobs[0], 1))
    assert part.stale_results == 1
    assert part.merge(new, result_for(new.jobs[0], 1))
    assert part.feedback(new).ack == 0b1


def test_result_after_close_is_discarded():
    part = configured_partition()
    plan, fb = run(part, first_grant(cbgti=0b01, cbg_count_m1=0, cb_count_m1=0), {})
    assert fb.timeout == 0b1
    assert not part.merge(plan, result_for(plan.jobs[0], 1))
    assert part.timeouts == 1


def test_feedback_keeps_the_highest_iteration_count():
    part = configured_partition()
    plan = part.start(first_grant())
    for job, iterations in zip(plan.jobs, (3, 9, 2, 5)):
        part.merge(plan, result_for(job, 1, iterations))
    fb = part.feedback(plan)
    assert (fb.ack, fb.timeout, fb.max_iter, fb.deadline, fb.ndi) == (0b11, 0, 9, 100, 1)


# top: budgets, expiry and pick

def test_charge_at_dispatch_and_release():
    top = Top()
    top.write_register(0x0044, 100)
    top.write_register(0x0014, 50)
    job = Job(carrier=1, charge=40, deadline=500)
    assert top.offer(job, now=0) == "dispatched"
    assert (top.carrier_free[1], top.global_free) == (60, 10)
    assert top.offer(job, now=0) == "waiting"
    top.release(Release(carrier=1, units=40))
    assert (top.carrier_free[1], top.global_free) == (100, 50)


def test_budget_saturates_and_sets_its_sticky_bit():
    top = Top()
    top.write_register(0x005C, 65000)
    top.write_register(0x0014, 65500)
    top.release(Release(carrier=7, units=1000))
    assert (top.carrier_free[7], top.global_free) == (65535, 65535)
    assert top.occ_error == 1 << 7 | 1 << 8
    top.write_register(0x0018, 1 << 7)
    assert top.occ_error == 1 << 8


def test_expired_head_is_dropped_without_a_charge():
    top = Top()
    top.write_register(0x0040, 100)
    top.write_register(0x0014, 100)
    job = Job(carrier=0, charge=30, deadline=0x0010)
    assert top.offer(job, now=0x0010) == "dropped"
    assert (top.carrier_free[0], top.global_free, top.expired_drops) == (100, 100, 1)
    assert top.offer(Job(carrier=0, charge=300, deadline=0x0010), now=0x0010) == "dropped"


def test_pick_takes_the_earliest_head_that_fits():
    top = Top()
    for carrier in range(8):
        top.write_register(0x0040 + 4 * carrier, 10)
    top.write_register(0x0014, 100)
    heads = [None] * 8
    heads[2] = Job(carrier=2, charge=5, deadline=0x0002)
    heads[4] = Job(carrier=4, charge=50, deadline=0xFFF0)
    heads[5] = Job(carrier=5, charge=5, deadline=0xFFF8)
    heads[6] = Job(carrier=6, charge=5, deadline=0xFFF8)
    assert top.pick(heads, now=0xFF00)[0] == 5


# trace replay

def test_trace_of_a_retransmission_passes():
    checker = check_trace.check(open(CASES / "retx.trace"))
    assert dict(checker.counts) == {"grants": 3, "jobs": 9, "results": 9, "feedback": 3,
                                    "releases": 2}


@pytest.mark.parametrize("name, message", [
    ("retx_full_charge.trace", "is not expected"),
    ("retx_lost_ack.trace", "differs from the model"),
])
def test_broken_trace_fails(name, message):
    process = subprocess.run([sys.executable, str(ROOT / "tests" / "check_trace.py"),
                              str(CASES / name)], capture_output=True, text=True)
    assert process.returncode == 1
    assert "TRACE CHECK FAIL" in process.stdout and message in process.stdout


def test_timeout_before_the_cutoff_fails():
    lines = open(CASES / "retx.trace").read().splitlines()
    early = [line.replace("TRACE 580 FB", "TRACE 470 FB") for line in lines]
    with pytest.raises(check_trace.TraceError, match="differs from the model"):
        check_trace.check(sorted(early, key=lambda line: int(line.split()[1])))


def test_results_of_one_cycle_merge_together():
    lines = open(CASES / "retx.trace").read().splitlines()
    passed = next(line for line in lines if line.startswith("TRACE 163 RESULT"))
    result = Result.decode(int(passed.split()[-1], 16))
    failed = result.replace(crc_pass=0, iterations=8)
    lines.insert(lines.index(passed), f"TRACE 163 RESULT 1 {failed.encode():012x}")
    checker = check_trace.check(lines)
    assert checker.counts["feedback"] == 3


def test_bist_start_while_idle_clears_the_cbg_state():
    lines = open(CASES / "retx.trace").read().splitlines()
    first_fb = lines.index(next(line for line in lines if line.startswith("TRACE 180 FB")))
    lines.insert(first_fb + 1, "TRACE 200 REGW 0024 00000001")
    with pytest.raises(check_trace.TraceError, match="is not expected"):
        check_trace.check(lines)
