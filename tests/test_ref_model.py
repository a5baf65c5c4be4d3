import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import check_trace  # noqa: E402
from harq_ref import (READY_DEPTH, Feedback, Grant, Job, Mode, Partition, ReadyList,  # noqa: E402
                      Release, Result, Top, earlier, reached)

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
    return plan, part.send_feedback()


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


def test_new_data_leaves_a_cbg_that_it_does_not_carry_to_a_flush():
    part = configured_partition()
    run(part, first_grant(), {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 1})
    plan, fb = run(part, first_grant(ndi=0, cbgti=0b01), {(0, 0): 1, (0, 1): 1})
    assert sorted((job.cbg, job.cb, job.combine) for job in plan.jobs) == [(0, 0, 0), (0, 1, 0)]
    assert fb.ack == 0b01
    plan = part.start(first_grant(ndi=0, rv=1, cbgti=0b10))
    assert sorted((job.cbg, job.cb, job.combine) for job in plan.jobs) == [(1, 0, 0), (1, 1, 0)]


def test_new_data_flushes_a_cbg_that_a_narrower_grant_left_out():
    part = configured_partition()
    every = {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 1}
    run(part, first_grant(ndi=0), every)
    run(part, first_grant(cbgti=0b01, cbg_count_m1=0), every)
    plan, fb = run(part, first_grant(ndi=0), {(0, 0): 1, (0, 1): 1, (1, 0): 1})
    assert sorted((job.cbg, job.cb, job.combine) for job in plan.jobs) == [
        (0, 0, 0), (0, 1, 0), (1, 0, 0), (1, 1, 0)]
    assert (fb.ack, fb.timeout) == (0b01, 0b10)


def one_block_grant(**changes):
    grant = Grant(process=0, tb=0, cb_count_m1=0, deadline=100, footprint=20, max_iter=8)
    return grant.replace(**changes)


def test_cbg_of_older_data_with_the_same_ndi_is_flushed_after_a_forget():
    part = configured_partition()
    _, fb = run(part, one_block_grant(ndi=1, cbgti=0x3F, cbg_count_m1=5),
                {(cbg, 0): 1 for cbg in range(6)})
    assert fb.ack == 0x3F
    run(part, one_block_grant(ndi=0, cbgti=0x0F, cbg_count_m1=3), {(cbg, 0): 1 for cbg in range(4)})

    # late new data forgets the transport block
    late = part.leave(one_block_grant(ndi=1, cbgti=0x3F, cbg_count_m1=5))
    assert part.send_feedback() is late.word and late.word.timeout == 0x3F

    plan, fb = run(part, one_block_grant(ndi=1, rv=1, cbgti=0x04, cbg_count_m1=5), {(2, 0): 1})
    assert plan.new_data
    assert [(job.cbg, job.combine) for job in plan.jobs] == [(2, 0)]
    assert fb.ack == 0x04

    # CBG 5 still holds the descriptor and pass bit of the first grant's data
    plan = part.start(one_block_grant(ndi=1, rv=2, cbgti=0x20, cbg_count_m1=5))
    assert [(job.cbg, job.combine) for job in plan.jobs] == [(5, 0)]
    assert plan.not_sent_ack == 0x04
    part.merge(plan, result_for(plan.jobs[0], 1))
    assert part.feedback(plan).ack == 0x24


def test_cbg_left_out_since_a_forget_is_flushed():
    part = configured_partition()
    grant = one_block_grant(ndi=1, cbgti=0b11, cbg_count_m1=1, deadline=1000)
    run(part, grant, {(0, 0): 1, (1, 0): 1})

    # a retransmission overtakes an older one in grant_q while the slot is busy
    first = part.start(grant.replace(rv=1, cbgti=0b01, cbgfi=1))
    part.enqueue(grant.replace(rv=2, cbgti=0b01))
    part.enqueue(grant.replace(rv=3, cbgti=0b01, deadline=100))
    part.cycle(now=96)
    late = part.cycle(now=97)
    assert late.late and late.new_data and (0, 0) not in part.tb_ndi
    part.merge(first, result_for(first.jobs[0], 1))
    assert part.cycle(now=98) is None
    part.send_feedback()
    part.send_feedback()
    older = part.walk(part.cycle(now=99))
    assert older.new_data
    assert [(job.cbg, job.combine) for job in older.jobs] == [(0, 0)]
    part.merge(older, result_for(older.jobs[0], 1))
    part.send_feedback()

    plan = part.start(grant.replace(rv=1, cbgti=0b10))
    assert [(job.cbg, job.combine) for job in plan.jobs] == [(1, 0)]
    part.merge(plan, result_for(plan.jobs[0], 0))
    assert part.feedback(plan).ack == 0b01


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


def test_combine_keeps_the_stride_of_its_flush():
    part = Partition()
    grant = Grant(process=0, tb=0, ndi=1, cbgti=0b11, cbg_count_m1=1, cb_count_m1=3,
                  deadline=100, footprint=10)
    first, _ = run(part, grant, {(cbg, cb): 0 for cbg in range(2) for cb in range(4)})
    assert [job.sb_addr for job in first.jobs] == [0x00, 0x01, 0x02, 0x03, 0x20, 0x21, 0x22, 0x23]
    part.write_register(0x00, 0x4000)
    part.write_register(0x04, 8)
    plan = part.start(grant.replace(rv=1))
    addresses = {(job.cbg, job.cb): job.sb_addr for job in plan.jobs}
    assert {job.combine for job in plan.jobs} == {1}
    assert addresses[(1, 1)] == 0x21
    assert addresses == {(job.cbg, job.cb): job.sb_addr for job in first.jobs}
    part.reach_cutoff(plan)

    # a flush after the write takes the new base and stride
    plan = part.start(grant.replace(rv=2, cbgti=0b10, cbgfi=1))
    assert [job.sb_addr for job in plan.jobs] == [0x6000, 0x6100, 0x6200, 0x6300]


# occupancy charging

def test_held_buffer_is_charged_only_its_growth():
    part = configured_partition()
    run(part, first_grant(), {(0, 0): 1, (0, 1): 0, (1, 0): 1, (1, 1): 1})
    grown, _ = run(part, first_grant(cbgti=0b01, footprint=24), {(0, 1): 0})
    assert [job.charge for job in grown.jobs] == [4]
    shrunk = part.start(first_grant(cbgti=0b01, footprint=16))
    assert [job.charge for job in shrunk.jobs] == [0]
    assert part.cbg_state(3, 0, 0).desc.footprint == 24


# code block 1 of CBG 0 never reached a decoder, so it is missing and CBG 0
# keeps no pass bits
def test_cbg_with_a_lost_job_is_decoded_again_in_full():
    part = configured_partition()
    _, fb = run(part, first_grant(), {(0, 0): 1, (1, 0): 1, (1, 1): 1})
    assert (fb.ack, fb.timeout) == (0b10, 0b01)
    state = part.cbg_state(3, 0, 0)
    assert (state.mode, state.bitmap) == (Mode.MIXED, 0)
    plan = part.start(first_grant(cbgti=0b01))
    assert [(job.cb, job.combine, job.charge) for job in plan.jobs] == [(0, 1, 20), (1, 1, 20)]


@pytest.mark.parametrize("crc_pass", [1, 0])
def test_cbg_closed_at_cutoff_with_every_job_dispatched_is_held(crc_pass):
    top = Top()
    top.write_register(0x0040, 100)
    top.write_register(0x0014, 100)
    part = top.parts[0]
    part.write_register(0x08, 4)
    grant = one_block_grant(cbgti=0b1, cbg_count_m1=0, footprint=100)

    first = part.start(grant)
    assert top.offer(first.jobs[0], now=0) == "dispatched"
    part.merge(first, result_for(first.jobs[0], 0))
    part.send_feedback()

    # dispatched, but its result comes after the cut-off
    second = part.start(grant.replace(rv=1))
    assert second.jobs[0].charge == 0
    assert top.offer(second.jobs[0], now=0) == "dispatched"
    part.reach_cutoff(second)
    assert part.send_feedback().timeout == 0b1
    assert not part.merge(second, result_for(second.jobs[0], 0))

    charges = []
    for rv in (2, 3, 0):
        plan = part.start(grant.replace(rv=rv))
        for job in plan.jobs:
            charges.append(job.charge)
            assert top.offer(job, now=0) == "dispatched"
            part.merge(plan, result_for(job, crc_pass))
            if crc_pass:
                top.release(Release(carrier=0, units=100))
        part.send_feedback()
    assert charges == ([0] if crc_pass else [0, 0, 0])
    assert top.carrier_free[0] == (100 if crc_pass else 0)


def budget_top(units):
    top = Top()
    top.write_register(0x0040, units)
    top.write_register(0x0014, units)
    top.parts[0].write_register(0x08, 4)
    return top


def test_combine_of_a_held_cbg_stays_held_after_losing_a_job():
    top = budget_top(100)
    part = top.parts[0]
    grant = one_block_grant(cbgti=0b1, cbg_count_m1=0, cb_count_m1=1, footprint=40)
    run(part, grant, {(0, 0): 0, (0, 1): 0})
    assert part.cbg_state(0, 0, 0).mode is Mode.HELD

    plan = part.start(grant.replace(rv=1))
    assert top.offer(plan.jobs[0], now=0) == "dispatched"
    assert top.offer(plan.jobs[1], now=96) == "dropped"
    part.reach_cutoff(plan)
    assert not part.receive(result_for(plan.jobs[0], 0))
    assert part.cbg_state(0, 0, 0).mode is Mode.HELD
    plan = part.start(grant.replace(rv=2))
    assert [job.charge for job in plan.jobs] == [0, 0]


# The dispatched code block grew to 60 units and the dropped one stayed at 40,
# so both are charged from 40 and the grown one 20 units too many.
def test_growing_combine_that_loses_a_job_charges_from_the_earlier_level():
    top = budget_top(200)
    part = top.parts[0]
    grant = one_block_grant(cbgti=0b1, cbg_count_m1=0, cb_count_m1=1, footprint=40)
    run(part, grant, {(0, 0): 0, (0, 1): 0})

    plan = part.start(grant.replace(rv=1, footprint=60))
    assert [job.charge for job in plan.jobs] == [20, 20]
    assert top.offer(plan.jobs[0], now=0) == "dispatched"
    assert top.offer(plan.jobs[1], now=96) == "dropped"
    part.reach_cutoff(plan)
    assert not part.receive(result_for(plan.jobs[0], 0))
    state = part.cbg_state(0, 0, 0)
    assert (state.mode, state.bitmap, state.desc.footprint, state.desc.prior) == (
        Mode.PRIOR, 0b11, 60, 40)
    plan = part.start(grant.replace(rv=2, footprint=60))
    assert [job.charge for job in plan.jobs] == [20, 20]
    part.reach_cutoff(plan)
    plan = part.start(grant.replace(rv=3))
    assert [job.charge for job in plan.jobs] == [0, 0]


# CBG 0 loses its job before dispatch and holds no buffer, whereas CBG 1's
# job failed after the cut-off and holds its buffer
def test_buffer_state_after_a_cutoff_is_kept_for_each_code_block():
    top = budget_top(200)
    part = top.parts[0]
    grant = one_block_grant(cbgti=0b11, cbg_count_m1=1, footprint=40)
    plan = part.start(grant)
    lost, charged = plan.jobs
    assert top.offer(lost, now=96) == "dropped"
    assert top.offer(charged, now=0) == "dispatched"
    part.reach_cutoff(plan)
    assert part.send_feedback().timeout == 0b11
    assert part.slots == [plan]
    assert not part.receive(result_for(charged, 0))
    assert part.slots == []
    assert [part.cbg_state(0, 0, cbg).mode for cbg in (0, 1)] == [Mode.MIXED, Mode.HELD]
    plan = part.start(grant.replace(rv=1))
    assert [(job.cbg, job.charge) for job in plan.jobs] == [(0, 40), (1, 0)]

    # with every job dispatched and failing after the cut-off both CBGs are held
    for job in plan.jobs:
        assert top.offer(job, now=0) == "dispatched"
    part.reach_cutoff(plan)
    for job in plan.jobs:
        assert not part.merge(plan, result_for(job, 0))
    assert [part.cbg_state(0, 0, cbg).mode for cbg in (0, 1)] == [Mode.HELD, Mode.HELD]


def test_late_pass_leaves_its_code_block_missing():
    top = budget_top(100)
    part = top.parts[0]
    grant = one_block_grant(cbgti=0b1, cbg_count_m1=0, footprint=40)
    first = part.start(grant)
    assert top.offer(first.jobs[0], now=0) == "dispatched"
    part.reach_cutoff(first)
    assert part.send_feedback().timeout == 0b1
    assert part.slots == [first]
    assert not part.receive(result_for(first.jobs[0], 1))
    top.release(Release(carrier=0, units=40))
    state = part.cbg_state(0, 0, 0)
    assert (state.mode, state.bitmap, state.all_passed, part.stale_results) == (Mode.MIXED, 0, False, 1)

    # the controller freed the buffer, so the code block is decoded again and
    # charged in full, and the CBG is acknowledged only when that decode passes
    plan = part.start(grant.replace(rv=1))
    assert ([(job.cb, job.combine, job.charge) for job in plan.jobs], plan.skipped) == ([(0, 1, 40)], 0)
    assert top.offer(plan.jobs[0], now=0) == "dispatched"
    assert part.merge(plan, result_for(plan.jobs[0], 1))
    assert part.send_feedback().ack == 0b1
    assert (state.mode, state.bitmap) == (Mode.NONE, 0xFFFFFFFF)


def test_repeat_after_its_entry_is_freed_changes_nothing():
    part = configured_partition()
    grant = one_block_grant(cbgti=0b1, cbg_count_m1=0, deadline=1000)
    first = part.start(grant)
    part.job_done(first, first.jobs[0], dispatched=True)
    part.reach_cutoff(first)
    part.send_feedback()
    assert not part.receive(result_for(first.jobs[0], 0))
    assert part.cbg_state(0, 0, 0).mode is Mode.HELD

    # the first opening's result comes again after the CBG reopened
    plan = part.start(grant.replace(rv=1))
    assert plan.jobs[0].charge == 0
    assert not part.receive(result_for(first.jobs[0], 0))
    assert plan.live == 1 and part.stale_results == 2
    assert part.merge(plan, result_for(plan.jobs[0], 0))
    assert plan.openings[0].freed and part.cbg_state(0, 0, 0).mode is Mode.HELD


def test_buffer_state_is_written_when_the_entry_is_freed():
    part = configured_partition()
    grant = one_block_grant(cbgti=0b1, cbg_count_m1=0, cb_count_m1=1)
    run(part, grant, {(0, 0): 0, (0, 1): 0})
    plan = part.start(grant.replace(rv=1))
    part.merge(plan, result_for(plan.jobs[0], 1))
    state = part.cbg_state(0, 0, 0)
    assert (state.mode, state.bitmap & 0b11) == (Mode.HELD, 0b00)
    part.merge(plan, result_for(plan.jobs[1], 0))
    assert (state.mode, state.bitmap & 0b11) == (Mode.HELD, 0b01)
    plan = part.start(grant.replace(rv=2))
    assert [(job.cb, job.charge) for job in plan.jobs] == [(1, 0)]


# A flush of a held CBG charges its passed code blocks the level and sends
# its held ones first, and a CBG with held and missing buffers gives every
# code block a job.
def test_mixed_cbg_decodes_every_code_block_again():
    top = budget_top(300)
    part = top.parts[0]
    grant = one_block_grant(cbgti=0b1, cbg_count_m1=0, cb_count_m1=2, footprint=40)
    run(part, grant, {(0, 0): 1, (0, 1): 0, (0, 2): 0})
    state = part.cbg_state(0, 0, 0)
    assert (state.mode, state.bitmap & 0b111) == (Mode.HELD, 0b001)

    plan = part.start(grant.replace(rv=1, cbgfi=1, footprint=30))
    assert [(job.cb, job.combine, job.charge) for job in plan.jobs] == [
        (1, 0, 0), (2, 0, 0), (0, 0, 40)]
    assert top.offer(plan.jobs[0], now=0) == "dispatched"
    part.reach_cutoff(plan)
    assert not part.merge(plan, result_for(plan.jobs[0], 0))
    assert (state.mode, state.bitmap, state.desc.footprint) == (Mode.MIXED, 0b110, 40)

    plan = part.start(grant.replace(rv=2, footprint=50))
    assert [(job.cb, job.combine, job.charge) for job in plan.jobs] == [
        (1, 1, 10), (2, 1, 10), (0, 1, 50)]
    for job in plan.jobs:
        assert top.offer(job, now=0) == "dispatched"
        part.merge(plan, result_for(job, int(job.cb == 0)))
    assert (state.mode, state.bitmap & 0b111, state.desc.footprint) == (Mode.HELD, 0b001, 50)


# Code block 1, whose buffer the controller still holds, keeps a pass bit of
# 0 above the count of the narrower flush, which is acknowledged on code
# block 0 alone.
def test_flush_of_fewer_code_blocks_keeps_a_held_buffer_above_its_count():
    part = configured_partition()
    grant = one_block_grant(ndi=1, cbgti=0b1, cbg_count_m1=0, cb_count_m1=1, footprint=40)
    run(part, grant, {(0, 0): 1, (0, 1): 0})
    narrow, fb = run(part, grant.replace(ndi=0, cb_count_m1=0), {(0, 0): 1})
    assert [(job.cb, job.charge) for job in narrow.jobs] == [(0, 40)]
    state = part.cbg_state(0, 0, 0)
    assert (fb.ack, state.mode, state.bitmap) == (0b1, Mode.HELD, 0xFFFFFFFD)
    same, fb = run(part, grant.replace(ndi=0, cb_count_m1=0, rv=1), {})
    assert (same.jobs, fb.ack) == ([], 0b1)
    plan = part.start(grant)
    assert [(job.cb, job.combine, job.charge) for job in plan.jobs] == [(1, 0, 0), (0, 0, 40)]


# Code block 1 keeps its buffer in a budget of one footprint. The narrower
# flush cannot fit and expires, and the next grant that covers code block 1
# sends it first at no charge, so its pass frees the budget.
def test_buffer_kept_above_a_count_is_dispatched_into_a_spent_budget():
    top = budget_top(100)
    part = top.parts[0]
    grant = one_block_grant(cbgti=0b1, cbg_count_m1=0, cb_count_m1=1, footprint=100)
    plan = walk_next(part, grant, now=0)
    first, second = plan.jobs
    assert top.offer(first, now=0) == "dispatched"
    assert part.receive(result_for(first, 1))
    top.release(Release(carrier=0, units=100))
    assert top.offer(second, now=0) == "dispatched"
    assert part.receive(result_for(second, 0))
    part.send_feedback()
    assert top.carrier_free[0] == 0

    narrow = walk_next(part, grant.replace(ndi=1, cb_count_m1=0, deadline=200), now=100)
    assert [(job.cb, job.charge) for job in narrow.jobs] == [(0, 100)]
    assert top.offer(narrow.jobs[0], now=100) == "waiting"
    assert top.offer(narrow.jobs[0], now=196) == "dropped"
    part.reach_cutoff(narrow)
    assert part.send_feedback().timeout == 0b1
    state = part.cbg_state(0, 0, 0)
    assert (state.mode, state.bitmap) == (Mode.MIXED, 0b10)

    plan = walk_next(part, grant.replace(deadline=400), now=300)
    assert [(job.cb, job.combine, job.charge) for job in plan.jobs] == [(1, 0, 0), (0, 0, 100)]
    held, other = plan.jobs
    assert top.offer(held, now=300) == "dispatched"
    assert top.offer(other, now=300) == "waiting"
    assert part.receive(result_for(held, 1))
    top.release(Release(carrier=0, units=100))
    assert top.offer(other, now=300) == "dispatched"
    assert part.receive(result_for(other, 1))
    top.release(Release(carrier=0, units=100))
    assert part.send_feedback().ack == 0b1
    assert top.carrier_free[0] == 100


# Code block 0 fails at 60 units beside code block 1, kept at 40 above the
# count. The descriptor keeps 40, so code block 1 is charged its growth of 20
# and code block 0, already at 60, is charged 20 too many.
def test_level_stays_while_a_buffer_is_kept_above_the_count():
    part = configured_partition()
    grant = one_block_grant(cbgti=0b1, cbg_count_m1=0, cb_count_m1=1, footprint=40)
    run(part, grant, {(0, 0): 1, (0, 1): 0})
    narrow, _ = run(part, grant.replace(ndi=1, cb_count_m1=0, footprint=60), {(0, 0): 0})
    assert [(job.cb, job.charge) for job in narrow.jobs] == [(0, 60)]
    state = part.cbg_state(0, 0, 0)
    assert (state.mode, state.bitmap, state.desc.footprint) == (Mode.HELD, 0xFFFFFFFC, 40)
    plan = part.start(grant.replace(footprint=60))
    assert [(job.cb, job.charge) for job in plan.jobs] == [(0, 20), (1, 20)]


def test_code_block_above_the_held_count_is_charged_in_full():
    part = configured_partition()
    run(part, first_grant(cb_count_m1=0), {(0, 0): 0, (1, 0): 1})
    plan = part.start(first_grant(ndi=0, cb_count_m1=1))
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


def test_grant_waits_until_every_job_of_the_one_before_has_its_result():
    top = Top()
    top.write_register(0x0040, 1000)
    top.write_register(0x0014, 1000)
    part = top.parts[0]
    part.write_register(0x08, 4)
    grant = Grant(process=0, tb=0, ndi=1, cbgti=0b1, cbg_count_m1=0, cb_count_m1=7,
                  deadline=300, footprint=10, max_iter=8)

    # port 0 holds code blocks 0 and 4 past the cut-off
    part.enqueue(grant)
    first = part.walk(part.cycle(now=0))
    for job in first.jobs:
        assert top.offer(job, now=0) == "dispatched"
    stalled = [job for job in first.jobs if job.cb in (0, 4)]
    for job in first.jobs:
        if job not in stalled:
            part.merge(first, result_for(job, 0))
    part.reach_cutoff(first)
    assert part.send_feedback().timeout == 0b1

    # the decoder takes both, and the next grant waits for both results
    part.enqueue(grant.replace(ndi=0, deadline=1000))
    assert part.cycle(now=400) is None
    assert not part.receive(result_for(stalled[0], 1))
    assert part.cycle(now=400) is None
    assert part.slots == [first]
    assert not part.receive(result_for(stalled[1], 1))
    assert part.slots == []
    assert part.stale_results == 2

    # new data and three retransmissions, of which only the last passes
    # outside code blocks 0 and 4
    gens = []
    for rv in range(4):
        if rv:
            part.enqueue(grant.replace(ndi=0, rv=rv, deadline=1000))
        plan = part.walk(part.cycle(now=401))
        gens.append(plan.openings[0].gen)
        for job in plan.jobs:
            assert top.offer(job, now=401) == "dispatched"
            assert part.receive(result_for(job, int(rv == 3 and job.cb not in (0, 4))))
        fb = part.send_feedback()
    assert gens == [2, 3, 0, 1]
    assert (fb.ack, fb.timeout, part.stale_results) == (0, 0, 2)


def test_slot_waits_for_the_result_of_a_dispatched_job_but_not_for_a_dropped_one():
    top = Top()
    top.write_register(0x0040, 1000)
    top.write_register(0x0014, 1000)
    part = top.parts[0]
    part.write_register(0x08, 4)
    part.enqueue(one_block_grant(cbgti=0b1, cbg_count_m1=0, cb_count_m1=1))
    plan = part.walk(part.cycle(now=0))
    assert top.offer(plan.jobs[0], now=0) == "dispatched"
    assert top.offer(plan.jobs[1], now=96) == "dropped"
    part.reach_cutoff(plan)
    assert part.send_feedback().timeout == 0b1
    assert part.slots == [plan]
    assert not part.receive(result_for(plan.jobs[0], 0))
    assert part.slots == []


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


# late grants and dropped decisions

def test_late_grant_makes_no_job_and_reports_its_work_timed_out():
    part = configured_partition()
    run(part, first_grant(), {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 0})
    before = part.cbg_state(3, 0, 1).desc
    plan = part.leave(first_grant(rv=1))
    fb = part.feedback(plan)
    assert plan.jobs == []
    assert (fb.ack, fb.timeout, fb.max_iter) == (0b01, 0b10, 0)
    assert part.cbg_state(3, 0, 1).desc == before
    assert (part.grants, part.timeouts) == (2, 0)


def test_late_grant_of_the_same_data_leaves_the_state():
    part = configured_partition()
    run(part, first_grant(), {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 0})
    part.leave(first_grant(rv=1))
    plan, fb = run(part, first_grant(rv=2, cbgti=0b10), {(1, 1): 1})
    assert [(job.cbg, job.cb, job.combine, job.gen) for job in plan.jobs] == [(1, 1, 1, 2)]
    assert (fb.ack, fb.timeout) == (0b11, 0)


def test_late_grant_of_new_data_makes_its_ndi_new_data_again():
    # CBG 1 keeps passed data of NDI 1 under a grant of NDI 0 and one CBG
    part = configured_partition()
    every = {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 1}
    run(part, first_grant(), every)
    run(part, first_grant(ndi=0, cbgti=0b01, cbg_count_m1=0), every)
    late = part.leave(first_grant())
    fb = part.send_feedback()
    assert fb is late.word and (fb.ack, fb.timeout) == (0, 0b11)
    plan, fb = run(part, first_grant(rv=1), {(0, 0): 1, (0, 1): 1, (1, 0): 0, (1, 1): 1})
    assert sorted((job.cbg, job.cb, job.combine) for job in plan.jobs) == [
        (0, 0, 0), (0, 1, 0), (1, 0, 0), (1, 1, 0)]
    assert (fb.ack, fb.timeout) == (0b01, 0)


def test_late_grant_does_not_acknowledge_a_cbg_that_cbgfi_gives_work():
    part = configured_partition()
    run(part, first_grant(), {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 1})
    fb = part.feedback(part.leave(first_grant(rv=1, cbgti=0b01, cbgfi=1)))
    assert (fb.ack, fb.timeout) == (0b10, 0b01)
    assert part.cbg_state(3, 0, 0).all_passed


def test_dropped_decision_closes_its_cbg_at_once():
    part = configured_partition()
    plan = part.start(first_grant())
    part.drop(plan, 1)
    assert [(job.cbg, job.cb) for job in plan.jobs] == [(0, 0), (0, 1)]
    for job in plan.jobs:
        part.merge(plan, result_for(job, 1))
    fb = part.feedback(plan)
    assert (fb.ack, fb.timeout, part.timeouts) == (0b01, 0b10, 1)
    state = part.cbg_state(3, 0, 1)
    assert (state.desc.gen, state.mode, state.bitmap) == (1, Mode.MIXED, 0)


def test_dropped_decision_forgets_the_transport_block():
    part = configured_partition()
    plan = part.start(first_grant())
    part.drop(plan, 1)
    for job in plan.jobs:
        part.merge(plan, result_for(job, 1))
    retransmission = part.start(first_grant(rv=1, cbgti=0b10))
    assert retransmission.new_data
    assert sorted((job.cbg, job.cb, job.combine) for job in retransmission.jobs) == [
        (1, 0, 0), (1, 1, 0)]


def test_walk_reads_no_cbg_past_its_cutoff():
    part = configured_partition()
    run(part, first_grant(), {(0, 0): 1, (0, 1): 0, (1, 0): 1, (1, 1): 0})
    unread = part.cbg_state(3, 0, 1).desc
    plan = part.begin(first_grant(rv=1))
    part.read(plan)
    part.reach_cutoff(plan)
    fb = part.feedback(plan)
    assert sorted(plan.openings) == [0]
    assert part.cbg_state(3, 0, 1).desc == unread
    assert (fb.ack, fb.timeout) == (0, 0b11)
    assert part.slot_words == [plan]

    # the unread descriptor still matches its buffer, so the same data combines
    part.send_feedback()
    retransmission = part.start(first_grant(rv=2))
    assert not retransmission.new_data
    assert sorted((job.cbg, job.cb, job.combine) for job in retransmission.jobs) == [
        (0, 1, 1), (1, 1, 1)]


def test_walk_of_new_data_cut_with_a_cbg_unread_forgets_the_transport_block():
    part = configured_partition()
    plan = part.begin(first_grant())
    part.read(plan)
    part.reach_cutoff(plan)
    assert (3, 0) not in part.tb_ndi
    part.send_feedback()
    retransmission = part.start(first_grant(rv=1, cbgti=0b10))
    assert retransmission.new_data
    assert sorted((job.cbg, job.cb, job.combine) for job in retransmission.jobs) == [
        (1, 0, 0), (1, 1, 0)]


def test_dropped_combine_keeps_the_transport_block():
    part = configured_partition()
    run(part, first_grant(), {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 0})
    plan = part.start(first_grant(rv=1, cbgti=0b10))
    assert not plan.openings[1].flush
    part.drop(plan, 1)
    assert part.tb_ndi[(3, 0)] == 1
    part.send_feedback()
    retransmission = part.start(first_grant(rv=2, cbgti=0b10))
    assert not retransmission.new_data
    assert [(job.cbg, job.cb, job.combine, job.gen) for job in retransmission.jobs] == [
        (1, 1, 1, 3)]


def test_dropped_flush_forgets_the_transport_block():
    part = configured_partition()
    run(part, first_grant(), {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 0})
    plan = part.start(first_grant(rv=1, cbgti=0b10, cbgfi=1))
    assert plan.openings[1].flush
    part.drop(plan, 1)
    assert (3, 0) not in part.tb_ndi


def test_walk_waiting_for_table_room_ends_at_its_cutoff():
    part = configured_partition()
    part.enqueue(first_grant())
    plan = part.cycle(now=0)
    part.reach_cutoff(plan)
    assert plan.openings == {}
    assert part.feedback(plan).timeout == 0b11
    assert part.send_feedback() is plan.word
    assert part.slots == []


# grant queue and late grants

def test_every_queued_grant_is_watched_for_its_cutoff():
    part = configured_partition()
    head = first_grant(deadline=1000)
    behind = first_grant(process=5, deadline=100)
    part.enqueue(head)
    part.enqueue(behind)
    assert part.cycle(now=95, room=False) is None
    assert part.cycle(now=96, room=False) is None
    late = part.cycle(now=97, room=False)
    assert late.late and late.grant == behind
    assert [entry.grant for entry in part.grant_q] == [head]
    assert part.late_words == []
    part.cycle(now=98, room=False)
    assert part.late_words == [late]
    assert part.send_feedback().timeout == 0b11


def test_oldest_late_grant_leaves_one_a_cycle_while_the_store_has_room():
    part = configured_partition()
    blocking = first_grant(process=15, deadline=1000)
    part.enqueue(blocking)
    for process in range(3):
        part.enqueue(first_grant(process=process, deadline=100 + process))
    part.cycle(now=200, room=False)
    left = [part.cycle(now=201, room=False) for _ in range(3)]
    assert [plan.grant.process for plan in left] == [0, 1, 2]

    # the fourth word fills the late-word store
    part.enqueue(first_grant(process=4, deadline=100))
    part.enqueue(first_grant(process=5, deadline=100))
    part.cycle(now=201, room=False)
    assert part.cycle(now=201, room=False).grant.process == 4
    assert len(part.late_store) == 4
    assert part.cycle(now=201, room=False) is None
    assert [entry.grant.process for entry in part.grant_q] == [15, 5]
    part.send_feedback()
    assert part.cycle(now=201, room=False).grant.process == 5


def test_late_grant_needs_no_grant_slot():
    part = configured_partition()
    for process in range(16):
        part.enqueue(first_grant(process=process, deadline=1000))
        part.walk(part.cycle(now=0))
    assert len(part.slots) == 16
    late = first_grant(process=0, tb=1, deadline=100)
    part.enqueue(late)
    assert part.cycle(now=96) is None
    plan = part.cycle(now=97)
    assert plan.late and plan.grant == late
    assert len(part.slots) == 16
    assert (part.feedback(plan).timeout, plan.jobs) == (0b11, [])


def test_late_grant_sees_work_in_an_open_cbg_of_an_earlier_grant():
    part = configured_partition()
    run(part, first_grant(), {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 1})
    part.enqueue(first_grant(rv=1, cbgti=0b10, cbgfi=1, deadline=1000))
    earlier = part.walk(part.cycle(now=0))
    part.enqueue(first_grant(rv=2, cbgti=0b10, deadline=100))
    part.cycle(now=96)
    late = part.cycle(now=97)
    assert late.late and not late.new_data
    assert sorted(earlier.openings) == [1]
    assert (part.feedback(late).ack, part.feedback(late).timeout) == (0b01, 0b10)


def test_late_grant_ahead_of_an_older_grant_of_its_transport_block_is_new_data():
    part = configured_partition()
    run(part, first_grant(), {(0, 0): 1, (0, 1): 0, (1, 0): 1, (1, 1): 1})
    older = first_grant(rv=1, cbgti=0b01, deadline=1000)
    part.enqueue(older)
    part.enqueue(first_grant(rv=2, cbgti=0b01, deadline=100))
    part.cycle(now=96, room=False)
    late = part.cycle(now=97, room=False)
    fb = part.feedback(late)
    assert late.late and late.new_data
    assert (fb.ack, fb.timeout) == (0, 0b01)
    assert (3, 0) not in part.tb_ndi

    # the older grant starts once the late word has left, as new data
    assert part.cycle(now=98) is None
    assert part.send_feedback() == fb
    plan = part.walk(part.cycle(now=99))
    assert plan.grant == older and plan.new_data
    assert {opening.flush for opening in plan.openings.values()} == {True}


def test_forget_keeps_the_pass_bits_until_new_data_starts():
    part = configured_partition()
    run(part, first_grant(), {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 1})
    late = part.leave(first_grant(ndi=0))
    assert late.new_data and (3, 0) not in part.tb_ndi
    assert [part.cbg_state(3, 0, cbg).all_passed for cbg in (0, 1)] == [True, True]
    assert (part.feedback(late).ack, part.feedback(late).timeout) == (0, 0b11)
    plan = part.begin(first_grant(ndi=0, rv=1))
    assert plan.new_data and plan.skipped == 0
    assert [part.cbg_state(3, 0, cbg).all_passed for cbg in (0, 1)] == [False, False]


def test_grants_counts_a_late_grant_when_it_leaves():
    part = configured_partition()
    for process in range(10, 10 + part.LATE_STORE):
        part.enqueue(first_grant(process=process, deadline=100))
    part.cycle(now=96, room=False)
    for _ in range(part.LATE_STORE):
        part.cycle(now=97, room=False)
    part.enqueue(first_grant(deadline=100))
    part.cycle(now=97, room=False)
    part.cycle(now=98, room=False)
    assert (part.grants, len(part.grant_q)) == (4, 1)
    part.send_feedback()
    part.cycle(now=99, room=False)
    assert (part.grants, len(part.grant_q)) == (5, 0)


def test_late_word_takes_its_acks_and_timeouts_when_it_is_sent():
    part = configured_partition()
    run(part, first_grant(), {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 0})
    part.enqueue(first_grant(rv=1, cbgti=0b10, deadline=1000))
    earlier = part.walk(part.cycle(now=0))
    part.enqueue(first_grant(rv=2, cbgti=0b10, deadline=100))
    part.cycle(now=96)
    late = part.cycle(now=97)
    part.cycle(now=98)
    assert part.late_words == [late]
    assert (part.feedback(late).ack, part.feedback(late).timeout) == (0b01, 0b10)

    # the earlier grant's CBG passes after the late word has joined
    part.merge(earlier, result_for(earlier.jobs[0], 1))
    word = part.send_feedback()
    assert word is late.word
    assert (word.ack, word.timeout, word.max_iter) == (0b11, 0, 0)


def test_grant_waits_until_the_late_word_of_its_transport_block_has_left():
    part = configured_partition()
    part.enqueue(first_grant(deadline=100))
    part.enqueue(first_grant(rv=1, deadline=1000))
    part.enqueue(first_grant(process=5, deadline=1000))
    part.cycle(now=96, room=False)
    late = part.cycle(now=97, room=False)
    assert late.late
    for now in (98, 99, 100):
        assert part.cycle(now=now) is None
    assert part.send_feedback() is late.word
    plan = part.cycle(now=101)
    assert plan.grant == first_grant(rv=1, deadline=1000) and plan.new_data


# feedback order

def test_slot_words_and_late_words_take_turns():
    part = configured_partition()
    for process in (1, 2):
        part.enqueue(first_grant(process=process, deadline=1000))
        part.reach_cutoff(part.cycle(now=0))
    for process in (5, 6):
        part.enqueue(first_grant(process=process, deadline=100))
    for now in (96, 97, 98, 99):
        part.cycle(now=now, room=False)
    assert [plan.grant.process for plan in part.slot_words] == [1, 2]
    assert [plan.grant.process for plan in part.late_words] == [5, 6]
    sent = [part.send_feedback().process for _ in range(4)]
    assert sent == [5, 1, 6, 2]


def test_late_word_does_not_leave_in_the_cycle_in_which_it_left_grant_q():
    part = configured_partition()
    part.enqueue(first_grant(process=1, deadline=1000))
    slot = part.cycle(now=0)
    part.reach_cutoff(slot)
    part.enqueue(first_grant(process=5, deadline=100))
    part.cycle(now=96, room=False)
    late = part.cycle(now=97, room=False)
    assert part.late_words == [] and part.late_store == [late]
    assert part.send_feedback() is slot.word
    part.cycle(now=98, room=False)
    assert part.send_feedback() is late.word


def test_late_word_leaves_before_an_older_grant_of_its_transport_block():
    part = configured_partition()
    part.enqueue(first_grant(deadline=1000))
    earlier = part.walk(part.cycle(now=0))
    part.enqueue(first_grant(ndi=0, deadline=100))
    part.cycle(now=96)
    late = part.cycle(now=97)
    part.cycle(now=98)
    for job in earlier.jobs:
        part.merge(earlier, result_for(job, 1))
    assert (part.late_words, part.slot_words) == ([late], [earlier])
    assert part.send_feedback() == late.word
    assert part.send_feedback().ack == 0b11
    assert part.slots == [] and part.late_store == []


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


# job order at equal cut-offs

def test_ready_list_orders_by_cutoff_then_charge_then_arrival():
    ready = ReadyList()
    late = Job(cbg=0, deadline=0x0010, charge=0)
    urgent = Job(cbg=1, deadline=0xFFF0, charge=100)
    cheap = Job(cbg=2, deadline=0xFFF0, charge=40)
    tied = Job(cbg=3, deadline=0xFFF0, charge=40)
    for job in (late, urgent, cheap, tied):
        ready.arrive(job)
    assert ready.entries == [cheap, tied, urgent, late]


# CBG 1 is held and spends a budget of one footprint, and CBG 0 passed, so
# new data reads CBG 1 first and its job charged 0 leaves first.
def test_new_data_reads_its_held_cbg_first():
    top = budget_top(100)
    part = top.parts[0]
    grant = one_block_grant(cbgti=0b11, cbg_count_m1=1, footprint=100)
    plan = walk_next(part, grant, now=0)
    for job in plan.jobs:
        assert top.offer(job, now=0) == "dispatched"
        assert part.receive(result_for(job, int(job.cbg == 0)))
        if job.cbg == 0:
            top.release(Release(carrier=0, units=100))
    assert part.send_feedback().ack == 0b01
    assert top.carrier_free[0] == 0

    plan = walk_next(part, grant.replace(ndi=1, deadline=1000), now=100)
    assert [(job.cbg, job.charge) for job in plan.jobs] == [(1, 0), (0, 100)]
    ready = ReadyList()
    for job in plan.jobs:
        ready.arrive(job)
    while ready.head is not None:
        job = ready.head
        assert top.offer(job, now=100) == "dispatched"
        ready.leave(job)
        assert part.receive(result_for(job, 1))
        top.release(Release(carrier=0, units=100))
    assert part.send_feedback().ack == 0b11
    assert top.carrier_free[0] == 100


# CBG 0 is missing and CBG 1 held in a budget of one footprint. A
# retransmission reads both in ascending order, since neither passed, and
# CBG 1's job charged 0 overtakes CBG 0's in the ready list.
def test_held_cbg_overtakes_a_missing_cbg_of_its_retransmission():
    top = budget_top(100)
    part = top.parts[0]
    grant = one_block_grant(cbgti=0b11, cbg_count_m1=1, footprint=100)
    plan = walk_next(part, grant, now=0)
    first, second = plan.jobs
    assert top.offer(second, now=0) == "dispatched"
    assert part.receive(result_for(second, 0))
    part.reach_cutoff(plan)
    assert part.send_feedback().ack == 0b00
    assert top.carrier_free[0] == 0

    plan = walk_next(part, grant.replace(rv=1, deadline=1000), now=100)
    assert [(job.cbg, job.charge) for job in plan.jobs] == [(0, 100), (1, 0)]
    ready = ReadyList()
    for job in plan.jobs:
        ready.arrive(job)
    assert [job.cbg for job in ready.entries] == [1, 0]
    while ready.head is not None:
        job = ready.head
        assert top.offer(job, now=100) == "dispatched"
        ready.leave(job)
        assert part.receive(result_for(job, 1))
        top.release(Release(carrier=0, units=100))
    assert part.send_feedback().ack == 0b11
    assert top.carrier_free[0] == 100


# Jobs of CBG 0 that do not fit fill the ready list. CBG 1's held job takes
# the latest entry's place, since it comes first, while a held job of a later
# cut-off stays in the queue.
@pytest.mark.parametrize("ahead_of_it, deadline, reaches_the_head",
                         [(READY_DEPTH - 1, 96, True), (READY_DEPTH, 96, True),
                          (READY_DEPTH + 20, 96, True), (READY_DEPTH, 97, False)])
def test_held_job_passes_a_full_ready_list(ahead_of_it, deadline, reaches_the_head):
    ready = ReadyList()
    held = Job(cbg=1, deadline=deadline, charge=0)
    for cb in range(ahead_of_it):
        ready.arrive(Job(cbg=0, cb=cb, deadline=96, charge=100))
    ready.arrive(held)
    assert (ready.head == held, held in ready.queue) == (reaches_the_head, not reaches_the_head)
    assert len(ready.entries) == min(ahead_of_it + 1, READY_DEPTH)
    assert len(ready.entries) + len(ready.queue) == ahead_of_it + 1


# trace replay

def retx_lines():
    return open(CASES / "retx.trace").read().splitlines()


def test_trace_of_a_retransmission_passes():
    checker = check_trace.check(retx_lines())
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
    lines = retx_lines()
    early = [line.replace("TRACE 580 FB", "TRACE 470 FB") for line in lines]
    with pytest.raises(check_trace.TraceError, match="differs from the model"):
        check_trace.check(sorted(early, key=lambda line: int(line.split()[1])))


def test_results_of_one_cycle_merge_together():
    lines = retx_lines()
    passed = next(line for line in lines if line.startswith("TRACE 163 RESULT"))
    result = Result.decode(int(passed.split()[-1], 16))
    failed = result.replace(crc_pass=0, iterations=8)
    lines.insert(lines.index(passed), f"TRACE 163 RESULT 1 {failed.encode():012x}")
    checker = check_trace.check(lines)
    assert checker.counts["feedback"] == 3


def test_bist_start_while_idle_clears_the_cbg_state():
    lines = retx_lines()
    first_fb = lines.index(next(line for line in lines if line.startswith("TRACE 180 FB")))
    lines.insert(first_fb + 1, "TRACE 200 REGW 0024 00000001")
    with pytest.raises(check_trace.TraceError, match="is not expected"):
        check_trace.check(lines)


def test_job_taken_after_its_word_holds_the_next_grant_and_its_cbg():
    grant = Grant(process=3, ndi=1, cbgti=1, deadline=30, footprint=20, zc=384, max_iter=8)
    first = Job(process=3, gen=1, sb_addr=0x11800, deadline=26, charge=20, zc=384, max_iter=8)
    second = first.replace(gen=2, combine=1, rv=1, deadline=56, charge=0)
    third = first.replace(gen=3, combine=1, rv=2, deadline=116, charge=0)
    word = Feedback(process=3, ndi=1)
    lines = open(CASES / "retx.trace").read().splitlines()[:7] + [
        f"TRACE 100 GRANT {grant.encode():020x}",
        f"TRACE 111 JOB 0 {first.encode():024x}",
        f"TRACE 150 RESULT 0 {result_for(first, 0, 8).encode():012x}",
        f"TRACE 170 FB {word.replace(deadline=30, max_iter=8).encode():016x}",
        f"TRACE 300 GRANT {grant.replace(rv=1, deadline=60).encode():020x}",
        f"TRACE 580 FB {word.replace(timeout=1, deadline=60).encode():016x}",
        f"TRACE 600 JOB 0 {second.encode():024x}",
        f"TRACE 650 RESULT 0 {result_for(second, 0, 8).encode():012x}",
        f"TRACE 700 GRANT {grant.replace(rv=2, deadline=120).encode():020x}",
        f"TRACE 711 JOB 0 {third.encode():024x}",
        f"TRACE 750 RESULT 0 {result_for(third, 1).encode():012x}",
        f"TRACE 770 FB {word.replace(ack=1, deadline=120, max_iter=4).encode():016x}",
    ]
    checker = check_trace.check(lines)
    assert (checker.counts["jobs"], checker.counts["feedback"]) == (3, 3)

    # the next grant waits for the taken job's result, not only for its take
    late_result = f"TRACE 650 RESULT 0 {result_for(second, 0, 8).encode():012x}"
    waiting = [line for line in lines if line != late_result]
    with pytest.raises(check_trace.TraceError, match="TRACE 711 JOB .* waits for its result"):
        check_trace.check(waiting)

    # a late pass frees the buffer, so the next job is charged in full
    passing = [line.replace(late_result, f"TRACE 650 RESULT 0 {result_for(second, 1, 8).encode():012x}")
               for line in lines]
    with pytest.raises(check_trace.TraceError, match="TRACE 711 JOB .* is not expected"):
        check_trace.check(passing)
    charged = third.replace(charge=20)
    passing = [line.replace(f"{third.encode():024x}", f"{charged.encode():024x}")
                   .replace(f"{result_for(third, 1).encode():012x}", f"{result_for(charged, 1).encode():012x}")
               for line in passing]
    assert check_trace.check(passing).counts["feedback"] == 3

    # a combine of a held CBG stays held when its job never reached a decoder
    lines.remove(f"TRACE 600 JOB 0 {second.encode():024x}")
    lines.remove(late_result)
    assert check_trace.check(lines).counts["jobs"] == 2


# repeated results and held buffers

def walk_next(part, grant, now):
    part.enqueue(grant)
    return part.walk(part.cycle(now=now))


def test_repeated_results_leave_the_next_grant_waiting_for_jobs_at_a_port():
    top = Top()
    part = top.parts[2]
    part.write_register(0x08, 4)
    grant = Grant(carrier=2, process=14, tb=1, ndi=1, cbgti=0b1, cbg_count_m1=0, cb_count_m1=7,
                  deadline=300, footprint=0, max_iter=8)
    first = walk_next(part, grant, now=0)
    for job in first.jobs:
        assert top.offer(job, now=0) == "dispatched"

    # port 0 holds code blocks 0 and 4, the other decoders send each result twice
    waiting = [job for job in first.jobs if job.cb in (0, 4)]
    for job in first.jobs:
        if job not in waiting:
            assert part.receive(result_for(job, 0))
            assert part.receive(result_for(job, 0))
    part.reach_cutoff(first)
    assert part.send_feedback().timeout == 0b1

    # new data waits for both results at port 0, which come late and are discarded
    part.enqueue(grant.replace(ndi=0, deadline=1000))
    assert part.cycle(now=400) is None
    assert not part.receive(result_for(waiting[0], 1))
    assert part.cycle(now=400) is None
    assert not part.receive(result_for(waiting[1], 1))
    assert part.stale_results == 2

    # new data and three retransmissions, of which only the last passes outside
    # code blocks 0 and 4; its opening has the first grant's generation
    gens = []
    for rv in range(4):
        if rv:
            part.enqueue(grant.replace(ndi=0, rv=rv, deadline=1000))
        plan = part.walk(part.cycle(now=401))
        gens.append(plan.openings[0].gen)
        for job in plan.jobs:
            assert top.offer(job, now=401) == "dispatched"
            assert part.receive(result_for(job, int(rv == 3 and job.cb not in (0, 4))))
        fb = part.send_feedback()
    assert gens == [2, 3, 0, 1]
    assert (fb.ack, fb.timeout, part.stale_results) == (0, 0, 2)


def test_slot_of_a_cut_grant_outlives_repeated_results_until_its_last_job():
    top = budget_top(0)
    part = top.parts[0]
    every = {"cbgti": 0x1F, "cbg_count_m1": 4, "footprint": 0, "max_iter": 8}
    earlier = walk_next(part, Grant(process=4, tb=1, ndi=1, cb_count_m1=26, deadline=100, **every),
                        now=0)
    for job in earlier.jobs:
        assert top.offer(job, now=0) == "dispatched"
        part.receive(result_for(job, 0))
    part.send_feedback()
    assert part.slots == []

    # fifteen other slots stay busy
    for process in range(16):
        if process != 8:
            walk_next(part, one_block_grant(process=process, cbgti=0b1, deadline=5000), now=10)

    # CBG 4's tokens are still in the partition at the cut-off, and one result
    # in ten comes twice
    cut = walk_next(part, Grant(process=8, tb=0, ndi=1, cb_count_m1=29, deadline=1000, **every),
                    now=10)
    assert len(part.slots) == 16
    late = [job for job in cut.jobs if job.cbg == 2 and job.cb in (28, 29)]
    for count, job in enumerate(job for job in cut.jobs if job.cbg < 4):
        assert top.offer(job, now=10) == "dispatched"
        if job not in late:
            for _ in range(1 + (count % 10 == 0)):
                part.receive(result_for(job, 0))
    part.reach_cutoff(cut)
    assert part.send_feedback().timeout == 0b10100

    # the next grant of another transport block needs this slot
    part.enqueue(Grant(process=4, tb=1, ndi=1, rv=1, cb_count_m1=26, deadline=2000,
                       **dict(every, cbgti=0b10110)))
    assert part.cycle(now=1001) is None
    assert not part.receive(result_for(late[0], 0))
    assert not part.receive(result_for(late[0], 0))
    assert part.cycle(now=1001) is None
    assert not part.receive(result_for(late[1], 0))
    assert cut not in part.slots
    plan = part.walk(part.cycle(now=1001))
    assert (plan.grant.process, plan.grant.tb) == (4, 1)
    assert {(job.process, job.tb, job.cbg) for job in plan.jobs} == {(4, 1, 1), (4, 1, 2), (4, 1, 4)}
    assert max(job.cb for job in plan.jobs) == 26


def test_drop_after_a_repeated_result_counts_against_the_remaining_job():
    top = budget_top(100)
    part = top.parts[0]
    plan = walk_next(part, one_block_grant(cbgti=0b1, cbg_count_m1=0, cb_count_m1=1, footprint=100),
                     now=0)
    first, second = plan.jobs
    assert top.offer(first, now=0) == "dispatched"
    assert top.offer(second, now=0) == "waiting"
    assert part.receive(result_for(first, 0))
    assert part.receive(result_for(first, 0))
    assert plan.live == 1
    assert top.offer(second, now=96) == "dropped"
    assert (plan.live, top.expired_drops) == (0, 1)
    part.reach_cutoff(plan)
    assert part.send_feedback().timeout == 0b1
    assert part.slots == []


def test_retransmission_after_a_lost_job_is_dispatched_into_one_footprint():
    top = budget_top(100)
    part = top.parts[0]
    grant = one_block_grant(cbgti=0b1, cbg_count_m1=0, cb_count_m1=1, footprint=100)
    plan = walk_next(part, grant, now=0)
    first, second = plan.jobs
    assert (first.charge, second.charge) == (100, 100)
    assert top.offer(first, now=0) == "dispatched"
    assert part.receive(result_for(first, 0))
    assert top.offer(second, now=96) == "dropped"
    part.reach_cutoff(plan)
    assert part.send_feedback().timeout == 0b1
    assert top.carrier_free[0] == 0

    # the held code block goes first at no charge, and its release lets the other follow
    plan = walk_next(part, grant.replace(rv=1, deadline=1000), now=100)
    first, second = plan.jobs
    assert [(job.cb, job.combine, job.charge) for job in plan.jobs] == [(0, 1, 0), (1, 1, 100)]
    assert top.offer(first, now=100) == "dispatched"
    assert top.offer(second, now=100) == "waiting"
    assert part.receive(result_for(first, 1))
    top.release(Release(carrier=0, units=100))
    assert top.offer(second, now=100) == "dispatched"
    assert part.receive(result_for(second, 1))
    top.release(Release(carrier=0, units=100))
    assert part.send_feedback().ack == 0b1
    assert top.carrier_free[0] == 100


def test_retransmission_after_a_lost_growing_combine_is_charged_from_the_held_level():
    top = budget_top(100)
    part = top.parts[0]
    grant = one_block_grant(cbgti=0b1, cbg_count_m1=0, footprint=100)
    plan = walk_next(part, grant, now=0)
    assert top.offer(plan.jobs[0], now=0) == "dispatched"
    assert part.receive(result_for(plan.jobs[0], 0))
    part.send_feedback()

    # the growth of 10 never fits and its job expires
    plan = walk_next(part, grant.replace(rv=1, footprint=110, deadline=200), now=100)
    assert plan.jobs[0].charge == 10
    assert top.offer(plan.jobs[0], now=100) == "waiting"
    assert top.offer(plan.jobs[0], now=196) == "dropped"
    part.reach_cutoff(plan)
    assert part.send_feedback().timeout == 0b1

    plan = walk_next(part, grant.replace(rv=2, deadline=300), now=200)
    assert [(job.combine, job.charge) for job in plan.jobs] == [(1, 0)]
    assert top.offer(plan.jobs[0], now=200) == "dispatched"
    assert part.receive(result_for(plan.jobs[0], 1))
    top.release(Release(carrier=0, units=100))
    assert part.send_feedback().ack == 0b1
    assert top.carrier_free[0] == 100

    # a passed CBG has no work in the next retransmission
    plan = walk_next(part, grant.replace(rv=3, deadline=400), now=300)
    assert plan.jobs == [] and part.send_feedback().ack == 0b1


# Code block 0 passed and code block 1 is held, and the budget is one
# footprint, spent on code block 1's buffer.
def test_held_code_block_goes_first_and_frees_a_budget_of_one_footprint():
    top = budget_top(40)
    part = top.parts[0]
    grant = one_block_grant(cbgti=0b1, cbg_count_m1=0, cb_count_m1=1, footprint=40)
    plan = walk_next(part, grant, now=0)
    first, second = plan.jobs
    assert top.offer(first, now=0) == "dispatched"
    assert part.receive(result_for(first, 1))
    top.release(Release(carrier=0, units=40))
    assert top.offer(second, now=0) == "dispatched"
    assert part.receive(result_for(second, 0))
    assert part.send_feedback().ack == 0
    assert top.carrier_free[0] == 0

    plan = walk_next(part, grant.replace(rv=1, cbgfi=1, footprint=20, deadline=1000), now=100)
    assert [(job.cb, job.combine, job.charge) for job in plan.jobs] == [(1, 0, 0), (0, 0, 40)]
    held, other = plan.jobs
    assert top.offer(held, now=100) == "dispatched"
    assert top.offer(other, now=100) == "waiting"
    assert part.receive(result_for(held, 1))
    top.release(Release(carrier=0, units=40))
    assert top.offer(other, now=100) == "dispatched"
    assert part.receive(result_for(other, 1))
    assert part.send_feedback().ack == 0b1


# A pass of code block 0 sent twice: the repeat comes after the cut-off,
# while code block 1 is still decoded or once its result is in.
@pytest.mark.parametrize("repeat_first, mode, bitmap, jobs", [
    (True, Mode.MIXED, 0b10, [(1, 1, 0), (0, 1, 40)]),
    (False, Mode.HELD, 0b01, [(1, 1, 0)]),
])
def test_repeated_pass_after_the_close_counts_while_a_job_awaits(repeat_first, mode, bitmap, jobs):
    top = budget_top(100)
    part = top.parts[0]
    grant = one_block_grant(cbgti=0b1, cbg_count_m1=0, cb_count_m1=1, footprint=40)
    plan = walk_next(part, grant, now=0)
    first, second = plan.jobs
    for job in plan.jobs:
        assert top.offer(job, now=0) == "dispatched"
    assert part.receive(result_for(first, 1))
    part.reach_cutoff(plan)
    assert part.send_feedback().timeout == 0b1

    late = [result_for(first, 1), result_for(second, 0)]
    for result in late if repeat_first else late[::-1]:
        assert not part.receive(result)
    state = part.cbg_state(0, 0, 0)
    assert (state.mode, state.bitmap & 0b11, part.stale_results) == (mode, bitmap, 2)
    plan = walk_next(part, grant.replace(rv=1, deadline=1000), now=100)
    assert [(job.cb, job.combine, job.charge) for job in plan.jobs] == jobs


def test_decision_dropped_at_a_cut_walk_keeps_held_buffers_held():
    part = configured_partition()
    grant = one_block_grant(cbgti=0b1, cbg_count_m1=0, cb_count_m1=1, footprint=40)
    run(part, grant, {(0, 0): 1, (0, 1): 0})
    plan = part.start(grant.replace(rv=1, cbgfi=1))
    assert [(job.cb, job.charge) for job in plan.jobs] == [(1, 0), (0, 40)]
    part.drop(plan, 0)
    state = part.cbg_state(0, 0, 0)
    assert (state.mode, state.bitmap) == (Mode.MIXED, 0b10)
    assert (0, 0) not in part.tb_ndi
    part.send_feedback()

    # the flush was lost, so the next grant flushes too
    plan = part.start(grant.replace(rv=2))
    assert [(job.cb, job.combine, job.charge) for job in plan.jobs] == [(1, 0, 0), (0, 0, 40)]
