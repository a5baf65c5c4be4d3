from dataclasses import dataclass, field, fields
from enum import Enum

NUM_PARTS = 8
NUM_CBGS = 8
READY_DEPTH = 8
TICK_MASK = 0xFFFF
BUDGET_MAX = 0xFFFF
COUNTER_MAX = 0xFFFF
WORD_MASK = 0xFFFFFFFF


def bit_field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def earlier(a, b):
    return ((a - b) & TICK_MASK) >= 0x8000


def reached(now, tick):
    return ((now - tick) & TICK_MASK) < 0x8000


class Word:
    LAYOUT = ()

    @classmethod
    def decode(cls, word):
        return cls(**{name: bit_field(word, low, width) for name, low, width in cls.LAYOUT})

    def encode(self):
        word = 0
        for name, low, width in self.LAYOUT:
            value = getattr(self, name)
            if value < 0 or value >= 1 << width:
                raise ValueError(f"{type(self).__name__}.{name} = {value} does not fit {width} bits")
            word |= value << low
        return word

    def replace(self, **changes):
        values = {item.name: getattr(self, item.name) for item in fields(self)}
        values.update(changes)
        return type(self)(**values)


@dataclass(frozen=True)
class Grant(Word):
    carrier: int = 0
    process: int = 0
    tb: int = 0
    ndi: int = 0
    rv: int = 0
    cbgti: int = 0
    cbgfi: int = 0
    cbg_count_m1: int = 0
    cb_count_m1: int = 0
    deadline: int = 0
    footprint: int = 0
    bg: int = 0
    zc: int = 0
    max_iter: int = 0
    filler: int = 0

    LAYOUT = (
        ("carrier", 0, 3), ("process", 3, 4), ("tb", 7, 1), ("ndi", 8, 1),
        ("rv", 9, 2), ("cbgti", 11, 8), ("cbgfi", 19, 1), ("cbg_count_m1", 20, 3),
        ("cb_count_m1", 23, 5), ("deadline", 28, 16), ("footprint", 44, 10),
        ("bg", 54, 1), ("zc", 55, 9), ("max_iter", 64, 5), ("filler", 69, 10),
    )


@dataclass(frozen=True)
class Job(Word):
    carrier: int = 0
    process: int = 0
    tb: int = 0
    cbg: int = 0
    cb: int = 0
    gen: int = 0
    combine: int = 0
    rv: int = 0
    sb_addr: int = 0
    deadline: int = 0
    charge: int = 0
    bg: int = 0
    zc: int = 0
    max_iter: int = 0
    filler: int = 0

    LAYOUT = (
        ("carrier", 0, 3), ("process", 3, 4), ("tb", 7, 1), ("cbg", 8, 3),
        ("cb", 11, 5), ("gen", 16, 2), ("combine", 18, 1), ("rv", 19, 2),
        ("sb_addr", 21, 24), ("deadline", 45, 16), ("charge", 61, 10),
        ("bg", 71, 1), ("zc", 72, 9), ("max_iter", 81, 5), ("filler", 86, 10),
    )


@dataclass(frozen=True)
class Result(Word):
    carrier: int = 0
    process: int = 0
    tb: int = 0
    cbg: int = 0
    cb: int = 0
    gen: int = 0
    crc_pass: int = 0
    iterations: int = 0

    LAYOUT = (
        ("carrier", 0, 3), ("process", 3, 4), ("tb", 7, 1), ("cbg", 8, 3),
        ("cb", 11, 5), ("gen", 16, 2), ("crc_pass", 18, 1), ("iterations", 19, 5),
    )


@dataclass(frozen=True)
class Feedback(Word):
    carrier: int = 0
    process: int = 0
    tb: int = 0
    ndi: int = 0
    ack: int = 0
    timeout: int = 0
    cbg_count_m1: int = 0
    deadline: int = 0
    max_iter: int = 0

    LAYOUT = (
        ("carrier", 0, 3), ("process", 3, 4), ("tb", 7, 1), ("ndi", 8, 1),
        ("ack", 9, 8), ("timeout", 17, 8), ("cbg_count_m1", 25, 3),
        ("deadline", 28, 16), ("max_iter", 44, 5),
    )


@dataclass(frozen=True)
class Release(Word):
    carrier: int = 0
    units: int = 0

    LAYOUT = (("carrier", 0, 3), ("units", 3, 16))


@dataclass
class Descriptor:
    valid: bool = False
    ndi: int = 0
    gen: int = 0
    rv: int = 0
    tx_count: int = 0
    cb_count_m1: int = 0
    footprint: int = 0
    prior: int = 0
    sb_base: int = 0
    cb_shift: int = 0


# buffers that the combining memory controller holds for a CBG
class Mode(Enum):
    NONE = 0
    HELD = 1
    MIXED = 2
    PRIOR = 3


# The bitmap is the result bank word. In NONE and HELD it holds pass bits, in
# MIXED and PRIOR held bits, so the code blocks that passed are not known
# there. Above the code-block count a bit reads held only for a buffer that
# was held at the decision of the opening that wrote the word.
@dataclass
class CbgState:
    desc: Descriptor = field(default_factory=Descriptor)
    bitmap: int = 0
    mode: Mode = Mode.NONE
    all_passed: bool = False
    current: bool = False
    opening: object = None

    @property
    def held(self):
        return self.mode is not Mode.NONE

    # held code blocks, pass bits and the level that each held buffer is charged
    def buffers(self):
        if self.mode is Mode.NONE:
            return frozenset(), self.bitmap, None
        if self.mode is Mode.HELD:
            held = frozenset(cb for cb in range(32) if not (self.bitmap >> cb) & 1)
            return held, self.bitmap, self.desc.footprint
        held = frozenset(cb for cb in range(32) if (self.bitmap >> cb) & 1)
        level = self.desc.prior if self.mode is Mode.PRIOR else self.desc.footprint
        return held, 0, level


@dataclass
class Opening:
    cbg: int
    gen: int
    flush: bool
    cb_count_m1: int
    work: frozenset
    earlier_passed: int
    jobs: tuple
    held_before: frozenset = frozenset()
    kept: frozenset = frozenset()
    grew: bool = False
    any_held: bool = False
    missing: bool = False
    held_drop: bool = False
    passed: int = 0
    outstanding: frozenset = frozenset()
    max_iter: int = 0
    closed: bool = False
    timed_out: bool = False
    dispatched: frozenset = frozenset()
    outcomes: dict = field(default_factory=dict)
    freed: bool = False

    def __post_init__(self):
        self.passed = self.earlier_passed
        self.outstanding = self.work

    @property
    def all_passed(self):
        return self.passed == (1 << (self.cb_count_m1 + 1)) - 1

    # a job is resolved by its first result or by its drop
    @property
    def unresolved(self):
        return self.work - set(self.outcomes)


@dataclass
class GrantPlan:
    grant: Grant
    cutoff: int
    new_data: bool
    transmitted: int
    skipped: int
    openings: dict
    not_sent_ack: int
    late: bool = False
    unread: list = field(default_factory=list)
    unread_timeout: int = 0
    word: Feedback = None
    sent: bool = False

    @property
    def jobs(self):
        return [job for opening in self.openings.values() for job in opening.jobs]

    @property
    def live(self):
        return sum(len(opening.unresolved) for opening in self.openings.values())

    @property
    def key(self):
        return (self.grant.process, self.grant.tb)


@dataclass
class QueuedGrant:
    grant: Grant
    cutoff: int
    late: bool = False

    @property
    def key(self):
        return (self.grant.process, self.grant.tb)


class Partition:
    GRANT_QUEUE = 4
    LATE_STORE = 4
    SLOTS = 16

    def __init__(self, carrier=0):
        self.carrier = carrier
        self.sb_base = 0
        self.cb_shift = 0
        self.cutoff_lead = 0
        self.reset()

    # core reset and BIST both leave the banks and flops cleared
    def reset(self, registers=True):
        if registers:
            self.sb_base = 0
            self.cb_shift = 0
            self.cutoff_lead = 0
        self.cbgs = {}
        self.tb_ndi = {}
        self.stale_results = 0
        self.timeouts = 0
        self.grants = 0
        self.grant_q = []
        self.slots = []
        self.late_store = []
        self.joining = []
        self.slot_words = []
        self.late_turn = True

    def write_register(self, address, data):
        if address == 0x00:
            self.sb_base = data & 0xFFFFFF
        elif address == 0x04:
            self.cb_shift = data & 0xF
        elif address == 0x08:
            self.cutoff_lead = data & TICK_MASK
        elif address == 0x10:
            self.stale_results = 0
        elif address == 0x18:
            self.timeouts = 0
        elif address == 0x1C:
            self.grants = 0

    def cbg_state(self, process, tb, cbg):
        return self.cbgs.setdefault((process, tb, cbg), CbgState())

    def flush_base(self, process, tb, cbg):
        index = (process << 4) | (tb << 3) | cbg
        return (self.sb_base + (index << (5 + self.cb_shift))) & 0xFFFFFF

    def cutoff(self, grant):
        return (grant.deadline - self.cutoff_lead) & TICK_MASK

    # forgetting only marks the transport block as not seen, and the next
    # grant, taken as new data, clears the all-passed bits at its start
    def forget(self, key):
        self.tb_ndi.pop(key, None)

    # grant queue, one call a clock cycle

    def enqueue(self, grant):
        if len(self.grant_q) == self.GRANT_QUEUE:
            return False
        self.grant_q.append(QueuedGrant(grant, self.cutoff(grant)))
        return True

    # The caller says whether the walker and the open-CBG table can take the
    # head's first CBG. Returns the plan of the grant that started or left.
    def cycle(self, now, room=True):
        self.joining = []

        moved = None
        late = [index for index, entry in enumerate(self.grant_q) if entry.late]
        if late and len(self.late_store) < self.LATE_STORE:
            index = late[0]
            entry = self.grant_q.pop(index)
            ahead = any(older.key == entry.key for older in self.grant_q[:index])
            moved = self.leave(entry.grant, ahead)
            self.joining.append(moved)
        elif self.grant_q and self.can_start(self.grant_q[0], room):
            moved = self.begin(self.grant_q.pop(0).grant)

        # a grant that stood this cycle past its cut-off without starting is late
        for entry in self.grant_q:
            if reached(now, entry.cutoff):
                entry.late = True
        return moved

    # a grant waits while a late word of its transport block is in the store
    def can_start(self, entry, room):
        busy = any(plan.key == entry.key for plan in self.slots + self.late_store)
        return (not entry.late and not busy
                and len(self.slots) < self.SLOTS and (room or not self.has_work(entry.grant)))

    def has_work(self, grant):
        return bool(self.work_of(grant, self.same_data(grant))[0])

    def same_data(self, grant):
        key = (grant.process, grant.tb)
        return key in self.tb_ndi and self.tb_ndi[key] == grant.ndi

    # CBGs with work, CBGs skipped as passed and the ACKs of CBGs not sent
    def work_of(self, grant, same_data):
        in_tb = (1 << (grant.cbg_count_m1 + 1)) - 1
        transmitted = grant.cbgti & in_tb
        work = skipped = not_sent_ack = 0

        # new data finds every all-passed bit of its transport block cleared
        for cbg in range(grant.cbg_count_m1 + 1):
            passed = same_data and self.cbg_state(grant.process, grant.tb, cbg).all_passed
            if not (transmitted >> cbg) & 1:
                not_sent_ack |= passed << cbg
            elif same_data and not grant.cbgfi and passed:
                skipped |= 1 << cbg
            else:
                work |= 1 << cbg
        return work, transmitted, skipped, not_sent_ack

    # A walked grant takes a slot. Its walk reads first the CBGs with work
    # that had not all passed at its start, before new data clears the flags,
    # and then the others, each set in ascending order.
    def begin(self, grant):
        self.grants = min(self.grants + 1, COUNTER_MAX)
        key = (grant.process, grant.tb)
        same_data = self.same_data(grant)
        work, transmitted, skipped, not_sent_ack = self.work_of(grant, same_data)
        with_work = [cbg for cbg in range(NUM_CBGS) if (work >> cbg) & 1]
        passed_before = {cbg for cbg in with_work if self.cbg_state(*key, cbg).all_passed}
        if not same_data:
            for cbg in range(NUM_CBGS):
                state = self.cbg_state(*key, cbg)
                state.all_passed = False
                state.current = False
        self.tb_ndi[key] = grant.ndi

        # a CBG with work reads as not passed until it closes, also for a late
        # grant of the transport block that leaves grant_q meanwhile
        unread = [cbg for cbg in with_work if cbg not in passed_before]
        unread += [cbg for cbg in with_work if cbg in passed_before]
        for cbg in unread:
            self.cbg_state(grant.process, grant.tb, cbg).all_passed = False
        plan = GrantPlan(grant, self.cutoff(grant), not same_data, transmitted, skipped, {},
                         not_sent_ack, unread=unread)
        self.slots.append(plan)
        self.complete(plan)
        return plan

    def read(self, plan):
        cbg = plan.unread.pop(0)
        state = self.cbg_state(plan.grant.process, plan.grant.tb, cbg)
        opening = self.decide(plan.grant, cbg, state, plan.cutoff, plan.new_data)
        plan.openings[cbg] = opening
        state.opening = opening
        if not opening.work:
            self.close(plan, cbg)
        return opening

    def walk(self, plan):
        while plan.unread:
            self.read(plan)
        return plan

    # The model has no cycle timing: start walks every CBG with work, and the
    # caller reaches the cut-off or drops a decision where the walk was late.
    def start(self, grant):
        return self.walk(self.begin(grant))

    # A late grant takes no slot and is not walked. Ahead of an older grant of
    # its transport block it is new data whatever its NDI.
    def leave(self, grant, ahead=False):
        self.grants = min(self.grants + 1, COUNTER_MAX)
        key = (grant.process, grant.tb)
        same_data = self.same_data(grant) and not ahead
        _, transmitted, _, _ = self.work_of(grant, same_data)
        if not same_data:
            self.forget(key)
        plan = GrantPlan(grant, self.cutoff(grant), not same_data, transmitted, 0, {}, 0,
                         late=True)
        self.late_store.append(plan)
        return plan

    def decide(self, grant, cbg, state, cutoff, new_data):
        desc = state.desc
        if state.opening is not None and not state.opening.freed:
            raise RuntimeError(f"CBG {cbg} opened again while jobs "
                               f"{sorted(state.opening.unresolved)} of its last opening are unresolved")

        # A CBG that no flush wrote since new data started can hold older data
        # with the same NDI and code-block count, so it is flushed.
        flush = (new_data or not state.current or not desc.valid or desc.ndi != grant.ndi
                 or grant.cbgfi or desc.cb_count_m1 != grant.cb_count_m1)
        gen = (desc.gen + 1) % 4
        sb_base = self.flush_base(grant.process, grant.tb, cbg) if flush else desc.sb_base
        stride = self.cb_shift if flush else desc.cb_shift
        code_blocks = range(grant.cb_count_m1 + 1)
        held, passed, level = state.buffers()
        if flush or state.mode in (Mode.MIXED, Mode.PRIOR):
            work = frozenset(code_blocks)
            earlier_passed = 0
        else:
            work = frozenset(cb for cb in code_blocks if not (passed >> cb) & 1)
            earlier_passed = passed & ((1 << (grant.cb_count_m1 + 1)) - 1)

        # A held buffer is charged its growth above the level, and any other
        # code block of a CBG with held buffers the level at least, so that
        # every held buffer of the CBG stands at the level written back. A
        # buffer kept above the count stays at the level, so the level is
        # written back whatever the footprint.
        footprint = grant.footprint
        kept = frozenset(cb for cb in held if cb > grant.cb_count_m1)
        held = held & work
        charges = {}
        for cb in work:
            if level is None:
                charges[cb] = footprint
            elif cb in held:
                charges[cb] = max(footprint - level, 0)
            else:
                charges[cb] = max(footprint, level)

        # Held code blocks go first, so that a job charged in full never waits
        # at the head buffer ahead of one that can free the budget.
        order = sorted(held) + sorted(work - held)
        jobs = tuple(
            Job(carrier=self.carrier, process=grant.process, tb=grant.tb, cbg=cbg, cb=cb,
                gen=gen, combine=0 if flush else 1, rv=grant.rv,
                sb_addr=(sb_base + (cb << stride)) & 0xFFFFFF, deadline=cutoff,
                charge=charges[cb], bg=grant.bg, zc=grant.zc,
                max_iter=grant.max_iter, filler=grant.filler)
            for cb in order)

        # descriptor write-back
        state.desc = Descriptor(valid=True, ndi=grant.ndi, gen=gen, rv=grant.rv,
                                tx_count=1 if flush else min(desc.tx_count + 1, 15),
                                cb_count_m1=grant.cb_count_m1,
                                footprint=(footprint if level is None else
                                           level if kept else max(footprint, level)),
                                prior=footprint if level is None else level,
                                sb_base=sb_base, cb_shift=stride)
        if flush:
            state.current = True
        return Opening(cbg, gen, flush, grant.cb_count_m1, work, earlier_passed, jobs,
                       held_before=held, kept=kept, grew=level is not None and footprint > level)

    # The first result of a job resolves it, and a repeat resolves nothing. A
    # result merges while its CBG is open, and one that comes after the close
    # is discarded but still sets the buffer state. While a job of the entry
    # awaits, a failed result marks a buffer held and a pass after the close
    # marks a code block missing, a repeat too, since the entry keeps no more
    # than its flags. Once none awaits, the entry is freed.
    def merge(self, plan, result):
        opening = plan.openings.get(result.cbg)
        match = (opening is not None and not opening.freed
                 and result.process == plan.grant.process and result.tb == plan.grant.tb
                 and result.gen == opening.gen and result.cb in opening.work)
        if not match:
            self.stale_results = min(self.stale_results + 1, COUNTER_MAX)
            return False
        if opening.unresolved:
            if not result.crc_pass:
                opening.any_held = True
            elif opening.closed:
                opening.missing = True
        outcome = opening.outcomes.get(result.cb)
        if outcome is None or (outcome == "fail" and result.crc_pass):
            opening.outcomes[result.cb] = "pass" if result.crc_pass else "fail"
        if opening.closed:
            self.stale_results = min(self.stale_results + 1, COUNTER_MAX)
            self.free(plan, opening)
            return False
        opening.outstanding = opening.outstanding - {result.cb}
        if result.crc_pass:
            opening.passed |= 1 << result.cb
        opening.max_iter = max(opening.max_iter, result.iterations)
        if not opening.outstanding:
            self.close(plan, result.cbg)
        return True

    # a result goes to the slot of its transport block, if any
    def receive(self, result):
        for plan in reversed(self.slots):
            if plan.key == (result.process, result.tb):
                return self.merge(plan, result)
        self.stale_results = min(self.stale_results + 1, COUNTER_MAX)
        return False

    # job reports of the top

    def plan_of(self, job):
        for plan in reversed(self.slots):
            opening = plan.openings.get(job.cbg)
            if plan.key == (job.process, job.tb) and opening and job in opening.jobs:
                return plan
        return None

    # a drop resolves its job, and a dispatch waits for the job's first result
    def job_done(self, plan, job, dispatched):
        opening = plan.openings[job.cbg]
        if dispatched:
            if opening.outcomes.get(job.cb) == "drop":
                raise RuntimeError(f"job {job} reported dispatched after its drop")
            opening.dispatched = opening.dispatched | {job.cb}
        elif job.cb not in opening.outcomes:
            self.lose(opening, job.cb)
            self.free(plan, opening)

    # a lost job leaves a held buffer held and any other code block missing
    def lose(self, opening, cb):
        opening.outcomes[cb] = "drop"
        if cb in opening.held_before:
            opening.any_held = opening.held_drop = True
        else:
            opening.missing = True

    # The entry of an opening is freed once its CBG has closed and every job
    # is resolved. Only then are the bitmap and the buffer state written.
    def free(self, plan, opening):
        if opening.freed or not opening.closed or opening.unresolved:
            return
        opening.freed = True
        state = self.cbg_state(plan.grant.process, plan.grant.tb, opening.cbg)
        held = 0
        for cb in opening.kept:
            held |= 1 << cb
        for cb, outcome in opening.outcomes.items():
            if outcome == "fail" or (outcome == "drop" and cb in opening.held_before):
                held |= 1 << cb
        any_held = opening.any_held or bool(opening.kept)

        # A growing opening that lost the job of a held buffer leaves held
        # buffers at two levels, and the lower one is kept.
        if any_held and opening.grew and opening.held_drop:
            state.mode, state.bitmap = Mode.PRIOR, held
        elif opening.missing:
            state.mode, state.bitmap = Mode.MIXED, held
        elif any_held:
            state.mode, state.bitmap = Mode.HELD, ~held & WORD_MASK
        else:
            state.mode, state.bitmap = Mode.NONE, WORD_MASK
        self.settle(plan)

    # a slot stays in use until its word has left and every entry of it is freed
    def settle(self, plan):
        done = all(opening.freed for opening in plan.openings.values())
        if plan.sent and plan in self.slots and done:
            self.slots.remove(plan)

    def close(self, plan, cbg, timed_out=False):
        opening = plan.openings[cbg]
        if opening.closed:
            return
        opening.closed = True
        opening.timed_out = timed_out and bool(opening.outstanding)
        if opening.timed_out:
            self.timeouts = min(self.timeouts + 1, COUNTER_MAX)
        state = self.cbg_state(plan.grant.process, plan.grant.tb, cbg)
        state.all_passed = opening.all_passed
        self.complete(plan)
        self.free(plan, opening)

    # The walk reads no CBG past the cut-off, and the CBGs that it left unread
    # close with their timeout bits set. Of new data, the unread descriptors
    # still hold older data, so the transport block is forgotten.
    def reach_cutoff(self, plan):
        for cbg in plan.unread:
            plan.unread_timeout |= 1 << cbg
            self.timeouts = min(self.timeouts + 1, COUNTER_MAX)
        if plan.unread and plan.new_data:
            self.forget(plan.key)
        plan.unread = []

        # jobs not dispatched by the cut-off are dropped
        for opening in plan.openings.values():
            for cb in sorted(opening.unresolved - opening.dispatched):
                self.lose(opening, cb)
        for cbg, opening in plan.openings.items():
            self.close(plan, cbg, timed_out=True)
            self.free(plan, opening)
        self.complete(plan)

    # A decision that waits past its grant's cut-off makes no job, and its CBG,
    # opened beside it, closes at once with its results missing. A dropped
    # flush leaves a descriptor that no longer matches the soft buffer, so the
    # transport block is forgotten; a dropped combine leaves it as it was.
    def drop(self, plan, cbg):
        opening = plan.openings[cbg]
        opening.jobs = ()
        for cb in sorted(opening.work):
            self.lose(opening, cb)
        if opening.flush or plan.new_data:
            self.forget(plan.key)
        self.close(plan, cbg, timed_out=True)

    # slot words leave in their queued order, late words in theirs, and the
    # two kinds take turns while both wait

    def complete(self, plan):
        done = not plan.unread and all(opening.closed for opening in plan.openings.values())
        if done and plan.word is None:
            plan.word = self.feedback(plan)
            self.slot_words.append(plan)

    # late words that can leave, from the cycle after their grant left grant_q
    @property
    def late_words(self):
        return [plan for plan in self.late_store if plan not in self.joining]

    def send_feedback(self):
        late_words = self.late_words
        if late_words and (self.late_turn or not self.slot_words):
            plan = late_words[0]
            self.late_store.remove(plan)
            plan.word = self.feedback(plan)
        else:
            plan = self.slot_words.pop(0)
            plan.sent = True
            self.settle(plan)
        self.late_turn = not plan.late
        return plan.word

    # A late word's ACK and timeout bits are read from the flops when the word
    # is sent, by the NDI judgement made when its grant left grant_q.
    def feedback(self, plan):
        if plan.word is not None:
            return plan.word
        grant = plan.grant
        if plan.late:
            work, _, skipped, not_sent_ack = self.work_of(grant, not plan.new_data)
            ack = skipped | not_sent_ack
            timeout = work
            max_iter = 0
        else:
            if plan.unread:
                raise RuntimeError(f"feedback with CBGs {plan.unread} still unread")
            ack = plan.skipped | plan.not_sent_ack
            timeout = plan.unread_timeout
            max_iter = 0
            for cbg, opening in plan.openings.items():
                if not opening.closed:
                    raise RuntimeError(f"feedback with CBG {cbg} still open")
                if opening.all_passed:
                    ack |= 1 << cbg
                if opening.timed_out:
                    timeout |= 1 << cbg
                max_iter = max(max_iter, opening.max_iter)
        return Feedback(carrier=self.carrier, process=grant.process, tb=grant.tb, ndi=grant.ndi,
                        ack=ack, timeout=timeout, cbg_count_m1=grant.cbg_count_m1,
                        deadline=grant.deadline, max_iter=max_iter)


# Job tokens wait in the job queue in arrival order and enter the ready list
# while it has room. The ready list, and the head buffer that the top keeps of
# its front, are sorted by cut-off, then by charge, then by arrival.
def ahead(job, other):
    if job.deadline != other.deadline:
        return earlier(job.deadline, other.deadline)
    return job.charge < other.charge


class ReadyList:
    def __init__(self, depth=READY_DEPTH):
        self.depth = depth
        self.queue = []
        self.entries = []

    @property
    def head(self):
        return self.entries[0] if self.entries else None

    def arrive(self, job):
        self.queue.append(job)
        self.fill()

    def leave(self, job):
        self.entries.remove(job)
        self.fill()

    def insert(self, job):
        index = next((index for index, entry in enumerate(self.entries) if ahead(job, entry)),
                     len(self.entries))
        self.entries.insert(index, job)

    # A full list swaps its latest entry for an earlier token of the queue,
    # whose tokens go round once after each change.
    def fill(self):
        while self.queue and len(self.entries) < self.depth:
            self.insert(self.queue.pop(0))
        turns = 0
        while self.queue and turns < len(self.queue):
            job = self.queue.pop(0)
            if ahead(job, self.entries[-1]):
                self.queue.append(self.entries.pop())
                self.insert(job)
                turns = 0
            else:
                self.queue.append(job)
                turns += 1


class Top:
    def __init__(self):
        self.reset()

    def reset(self):
        self.tick_div = 799
        self.drain_cycles = 1024
        self.carrier_free = [0] * NUM_PARTS
        self.global_free = 0
        self.occ_error = 0
        self.expired_drops = 0
        self.parts = [Partition(carrier) for carrier in range(NUM_PARTS)]

    def write_register(self, address, data):
        block = (address >> 8) & 0xF
        offset = address & 0xFC
        if address >> 12:
            return
        if block:
            if block <= NUM_PARTS:
                self.parts[block - 1].write_register(offset, data)
            return
        if offset == 0x08:
            self.tick_div = data & 0xFFFF
        elif offset == 0x10:
            self.drain_cycles = data & 0xFFFF
        elif offset == 0x14:
            self.global_free = data & 0xFFFF
        elif offset == 0x18:
            self.occ_error &= ~data & 0x1FF
        elif offset == 0x1C:
            self.expired_drops = 0
        elif 0x40 <= offset < 0x40 + 4 * NUM_PARTS:
            self.carrier_free[(offset - 0x40) // 4] = data & 0xFFFF

    @staticmethod
    def route_grant(word):
        grant = Grant.decode(word)
        return grant.carrier, grant

    def fits(self, job):
        return job.charge <= self.carrier_free[job.carrier] and job.charge <= self.global_free

    def expired(self, job, now):
        return reached(now, job.deadline)

    # head of one partition's buffer: dropped, dispatched or left waiting
    def offer(self, job, now):
        if self.expired(job, now):
            self.expired_drops = min(self.expired_drops + 1, COUNTER_MAX)
            self.report(job, dispatched=False)
            return "dropped"
        if not self.fits(job):
            return "waiting"
        self.carrier_free[job.carrier] -= job.charge
        self.global_free -= job.charge
        self.report(job, dispatched=True)
        return "dispatched"

    # a job is reported as it leaves its head buffer
    def report(self, job, dispatched):
        part = self.parts[job.carrier]
        plan = part.plan_of(job)
        if plan is not None:
            part.job_done(plan, job, dispatched)

    def pick(self, heads, now):
        live = [(index, job) for index, job in enumerate(heads)
                if job is not None and not self.expired(job, now) and self.fits(job)]
        best = None
        for index, job in live:
            if best is None or earlier(job.deadline, best[1].deadline):
                best = (index, job)
        return best

    def release(self, release):
        total = self.carrier_free[release.carrier] + release.units
        if total > BUDGET_MAX:
            total = BUDGET_MAX
            self.occ_error |= 1 << release.carrier
        self.carrier_free[release.carrier] = total
        total = self.global_free + release.units
        if total > BUDGET_MAX:
            total = BUDGET_MAX
            self.occ_error |= 1 << 8
        self.global_free = total
