import itertools
import random
from pathlib import Path

import pytest

import gen_cases
import wsq_model as m

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def names(order):
    return " ".join(f"{m.PASS_NAMES[kind]}{group}" for kind, group in order)


def test_order_example_of_the_specification():
    assert names(m.block_order(2, 3)) == \
        "C0 C1 C2 M0 F0 C3 M1 F1 C4 M2 F2 C5 M3 F3 M4 F4 M5 F5"


def test_order_single_word_line():
    assert names(m.block_order(3, 1)) == "C0 C1 C2 M0 F0 M1 F1 M2 F2"


@pytest.mark.parametrize("strings,wordlines", [(1, 1), (1, 64), (2, 3), (4, 1), (8, 5), (3, 7)])
def test_every_group_runs_coarse_middle_fine_once(strings, wordlines):
    order = m.pass_order(strings, wordlines, 2 * strings * wordlines)
    assert len(order) == 3 * 2 * strings * wordlines
    for group in range(2 * strings * wordlines):
        kinds = [kind for kind, g in order if g == group]
        assert kinds == [m.COARSE, m.MIDDLE, m.FINE]


@pytest.mark.parametrize("strings,wordlines", [(1, 64), (2, 3), (4, 2), (8, 5)])
def test_middle_follows_next_coarse_on_the_same_string(strings, wordlines):
    order = m.block_order(strings, wordlines)
    for n in range(wordlines - 1):
        for s in range(strings):
            group = n * strings + s
            assert order.index((m.COARSE, group + strings)) < order.index((m.MIDDLE, group))


@pytest.mark.parametrize("strings,wordlines", [(1, 1), (1, 64), (2, 3), (4, 2), (8, 5)])
def test_resident_groups_never_exceed_strings_plus_one(strings, wordlines):
    order = m.pass_order(strings, wordlines, 3 * strings * wordlines)
    resident = set()
    peak = 0
    for kind, group in order:
        if kind == m.COARSE:
            resident.add(group)
        peak = max(peak, len(resident))
        if kind == m.FINE:
            resident.remove(group)
    assert peak <= strings + 1
    assert not resident


def test_passes_possible_stops_at_the_first_missing_group():
    order = m.block_order(2, 3)
    assert m.passes_possible(order, 0) == 0
    assert m.passes_possible(order, 3) == 5
    assert m.passes_possible(order, 6) == len(order)


def test_reset_configuration():
    g = m.RESET_GEOMETRY
    assert g.legal()
    assert g.geometry_word() == 0x0001_002B
    assert g.window_word() == 2
    assert g.reserve == 6


@pytest.mark.parametrize("bits,planes,strings,reserve,dies,cycles", [
    (3, 1, 1, 6, 8, 2.78), (3, 1, 3, 12, 4, 2.78), (4, 1, 2, 12, 4, 2.78), (3, 2, 1, 12, 4, 2.78),
    (3, 1, 4, 15, 3, 3.70), (4, 2, 1, 16, 3, 3.70), (3, 2, 2, 18, 2, 5.55), (4, 2, 5, 48, 1, 11.1),
])
def test_limits_of_the_buffer(bits, planes, strings, reserve, dies, cycles):
    g = m.Geometry(bits, planes, strings, 64, strings + 1)
    assert g.reserve == reserve
    admitted = min(m.MAX_HOLDING, m.SLOTS // g.reserve)
    assert admitted == dies
    busy = min(m.CHANNELS, admitted)
    assert 10 / 0.9009 / busy == pytest.approx(cycles, abs=0.01)


@pytest.mark.parametrize("fields,legal", [
    (dict(bits=2), False), (dict(bits=5), False), (dict(planes=0), False), (dict(planes=3), False),
    (dict(strings=0), False), (dict(strings=9), False), (dict(wordlines=0), False),
    (dict(wordlines=2047), True), (dict(window=1), False), (dict(window=17), False),
    (dict(window=16), True), (dict(strings=2), False), (dict(strings=2, window=3), True),
    (dict(bits=4, planes=2, strings=5, window=6), True),
    (dict(bits=4, planes=2, strings=6, window=7), False),
    (dict(bits=4, planes=2, window=7), False),
])
def test_legality(fields, legal):
    assert m.replace(m.RESET_GEOMETRY, **fields).legal() is legal


def test_writes_are_refused_while_a_die_holds_a_slot():
    g = m.RESET_GEOMETRY
    after, refused = m.config_write(g, m.ADDR_WINDOW, 3, dies_holding=1)
    assert refused and after == g
    after, refused = m.config_write(g, m.ADDR_WINDOW, 3, dies_holding=0)
    assert not refused and after.window == 3


def test_order_of_writes_decides():
    g = m.RESET_GEOMETRY
    raised = g.with_geometry_word(m.replace(g, strings=3).geometry_word())
    _, refused = m.config_write(g, m.ADDR_GEOMETRY, raised.geometry_word(), 0)
    assert refused
    wider, refused = m.config_write(g, m.ADDR_WINDOW, 4, 0)
    assert not refused
    _, refused = m.config_write(wider, m.ADDR_GEOMETRY, raised.geometry_word(), 0)
    assert not refused


def test_admission_fresh_state_admits_every_die():
    assert all(m.admission([0] * m.DIES, [False] * m.DIES, m.RESET_GEOMETRY))


def test_admission_eight_dies_fill_the_buffer():
    held = [6] * 8 + [0] * 16
    admit = m.admission(held, [False] * m.DIES, m.RESET_GEOMETRY)
    assert not any(admit)


def test_admission_reservation_guarantees_progress():
    held = [1] * 8 + [0] * 16
    admit = m.admission(held, [False] * m.DIES, m.RESET_GEOMETRY)
    assert admit[:8] == [True] * 8
    assert not any(admit[8:])


def test_admission_fourth_die_at_four_strings():
    g = m.Geometry(3, 1, 4, 1, 5)
    held = [0] * m.DIES
    for die in (0, 6, 12):
        held[die] = 15
    admit = m.admission(held, [False] * m.DIES, g)
    assert m.unreserved_free(held, g.reserve) == 3
    assert not admit[18]
    assert not any(admit[die] for die in (0, 6, 12))


def test_admission_window_caps_a_die():
    g = m.Geometry(3, 1, 1, 64, 3)
    held = [0] * m.DIES
    held[0] = 8
    assert m.admission(held, [False] * m.DIES, g)[0]
    held[0] = 9
    assert not m.admission(held, [False] * m.DIES, g)[0]


def test_admission_halted_die_is_closed():
    held = [0] * m.DIES
    held[3] = 2
    halted = [False] * m.DIES
    halted[3] = True
    admit = m.admission(held, halted, m.RESET_GEOMETRY)
    assert not admit[3]
    assert admit[4]


def test_tags_and_status():
    assert m.fill_tag(23, 7, 0x1FF) == 0xFFF7
    tag = m.chan_tag(5, m.FINE, 3, 0x2A, 1, first=True, uncorrectable=True)
    assert m.decode_chan_tag(tag) == dict(die_local=5, pass_kind=2, page=3, group=0xA, delivery=1,
                                          first=1, last=0, uncorrectable=1)
    word = m.status_word(5, m.FINE, 0x2A, 1)
    assert m.status_matches(word | 0xC0E0, 5, m.FINE, 0x1A, 1)
    assert not m.status_matches(word, 5, m.FINE, 0x1A, 0)
    assert m.status_word(0, 0, 0, 0, failed=True) == 1 << 13


def test_hsiao_columns_are_distinct_and_odd():
    columns = m.lane_columns()
    assert len(set(columns)) == 39
    assert all(bin(c).count("1") % 2 == 1 for c in columns)


def test_every_single_flip_is_corrected():
    data = 0x8BAD_F00D
    code = m.encode_lane(data)
    for bit in range(39):
        assert m.decode_lane(code ^ (1 << bit)) == (data, True, False)


def test_every_double_flip_is_detected():
    code = m.encode_lane(0x1234_5678)
    for a, b in itertools.combinations(range(39), 2):
        _, corrected, uncorrectable = m.decode_lane(code ^ (1 << a) ^ (1 << b))
        assert uncorrectable and not corrected


def test_word_lanes_are_independent():
    data = m.page_word(3, 0, 1, 2, 3)
    code = m.encode_word(data)
    assert m.decode_word(code) == (data, 0, 0)
    flipped = code ^ (1 << 10) ^ (1 << (7 * 39 + 20))
    assert m.decode_word(flipped) == (data, 0x81, 0)
    _, corrected, uncorrectable = m.decode_word(code ^ (1 << 40) ^ (1 << 41))
    assert (corrected, uncorrectable) == (0, 0x02)


@pytest.mark.parametrize("case", gen_cases.SECDED_CASES)
def test_injection_outcome_matches_the_decoder(case):
    bit_a, bit_b, flip_a, flip_b = case
    corrected, uncorrectable = m.injection_outcome(*case)
    data = m.page_word(1, 2, 3, 4, 5)
    code = m.encode_word(data)
    if flip_a:
        code ^= 1 << bit_a
    if flip_b:
        code ^= 1 << bit_b
    decoded, fixed, bad = m.decode_word(code)
    assert (fixed, bad) == (corrected, uncorrectable)
    clean = ~sum(0xFFFF_FFFF << (32 * lane) for lane in range(8) if bad >> lane & 1)
    assert decoded & clean == data & clean


def test_page_data_differs_by_every_key():
    base = m.page_word(1, 0, 2, 3, 4)
    for other in [(0, 0, 2, 3, 4), (1, 1, 2, 3, 4), (1, 0, 3, 3, 4), (1, 0, 2, 2, 4), (1, 0, 2, 3, 5)]:
        assert m.page_word(*other) != base


def test_generated_cases_are_current():
    for name, text in gen_cases.cases().items():
        assert (CASES / name).read_text() == text, f"{name} is stale: run model/gen_cases.py"


@pytest.mark.parametrize("engines", range(m.ENGINES_MIN, m.ENGINES_MAX + 1))
def test_every_die_has_one_engine_on_its_channel(engines):
    served = [die for engine in range(engines) for die in m.engine_dies(engine, engines)]
    assert sorted(served) == list(range(m.DIES))
    for engine in range(engines):
        dies = m.engine_dies(engine, engines)
        assert len(dies) == (2 if engine < m.DIES - engines else 1)
        assert len({m.channel_of(die) for die in dies}) == 1
        assert all(m.engine_of(die, engines) == engine for die in dies)


def test_engine_count_outside_the_range_is_refused():
    for engines in (m.ENGINES_MIN - 1, m.ENGINES_MAX + 1):
        with pytest.raises(ValueError):
            m.engine_dies(0, engines)


def test_pointer_alternates_between_two_waiting_dies():
    turn = 0
    taken = []
    for _ in range(4):
        die, turn = m.take_pointer([True, True], turn)
        taken.append(die)
    assert taken == [0, 1, 0, 1]
    assert m.take_pointer([False, True], 0) == (1, 0)
    assert m.take_pointer([True, False], 1) == (0, 1)
    assert m.take_pointer([False, False], 1) == (None, 1)


def random_engine_case(rng, dies):
    strings = rng.randint(1, 3)
    wordlines = rng.randint(1, 4)
    groups = 2 * strings * wordlines
    orders = [m.pass_order(strings, wordlines, groups) for _ in range(dies)]
    arrivals = []
    for _ in range(dies):
        times = sorted(rng.randint(0, 3000) for _ in range(groups))
        arrivals.append(times)
    return orders, arrivals, rng.randint(1, 400), rng.randint(1, 400)


@pytest.mark.parametrize("seed", range(40))
def test_two_dies_keep_their_own_pass_order(seed):
    rng = random.Random(seed)
    orders, arrivals, send, answer = random_engine_case(rng, 2)
    trace = m.engine_trace(orders, arrivals, send, answer)
    for die in range(2):
        assert [(kind, group) for _, d, kind, group, _ in trace if d == die] == orders[die]
    for (start, *_), (later, *_) in zip(trace, trace[1:]):
        assert later - start >= send
    for die in range(2):
        starts = [start for start, d, *_ in trace if d == die]
        for start, later in zip(starts, starts[1:]):
            assert later - start >= send + answer


@pytest.mark.parametrize("seed", range(40))
def test_a_waiting_die_lets_its_partner_start_at_most_once(seed):
    rng = random.Random(seed)
    orders, arrivals, send, answer = random_engine_case(rng, 2)
    trace = m.engine_trace(orders, arrivals, send, answer)
    for start, die, _, _, ready in trace:
        overtaken = [s for s, d, *_ in trace if d != die and ready <= s < start]
        assert len(overtaken) <= 1
        assert start - ready <= send


@pytest.mark.parametrize("seed", range(10))
def test_one_die_engine_starts_each_pass_when_it_is_ready(seed):
    rng = random.Random(seed)
    orders, arrivals, send, answer = random_engine_case(rng, 1)
    trace = m.engine_trace(orders, arrivals, send, answer)
    assert [(kind, group) for _, _, kind, group, _ in trace] == orders[0]
    assert all(start == ready for start, *_, ready in trace)


REVISION = "1.1"
ALL_READY = (True,) * m.CHANNELS


def random_ready(rng, chance=0.6):
    return tuple(rng.random() < chance for _ in range(m.CHANNELS))


def run_until(block, done, ready=lambda: ALL_READY, limit=20_000):
    for _ in range(limit):
        if done():
            return
        block.step(ready())
    raise AssertionError("the model did not reach the expected state")


def beats_since(block, start, channel):
    return [beat for beat in block.beats[start:] if beat[1] == channel]


def grants_since(block, start, channel):
    return [grant for grant in block.grants[start:] if grant[1] == channel]


def check_deliveries(block):
    """Every delivery runs from word 0 in order, and each die completes its passes in order."""
    full = [(word, beat) for word in range(block.words) for beat in range(m.BEATS_PER_WORD)]
    for die in range(m.DIES):
        deliveries = []
        for _, _, number, pass_index, delivery, word, beat in block.beats:
            if number != die:
                continue
            if not deliveries or (word, beat) == (0, 0) or deliveries[-1][:2] != (pass_index, delivery):
                deliveries.append((pass_index, delivery, []))
            deliveries[-1][2].append((word, beat))
        completed = []
        for pass_index, _, sequence in deliveries:
            assert sequence == full[:len(sequence)], f"die {die} pass {pass_index} out of order"
            if sequence == full and completed[-1:] != [pass_index]:
                completed.append(pass_index)
        assert completed == list(range(block.passes)), f"die {die} completed {completed}"
    assert block.finished()


def test_id_by_revision():
    assert m.ID_VALUE == 0x5753_0100
    assert m.Block().read(m.ADDR_ID) == 0x5753_0100
    assert m.Block(REVISION).read(m.ADDR_ID) == 0x5753_0101
    with pytest.raises(ValueError):
        m.Block("1.2")


def test_chan_hold_is_unmapped_in_the_release():
    block = m.Block(passes=1, words=4)
    block.step()
    assert not block.write(m.ADDR_CHAN_HOLD, 0xF)
    assert block.read(m.ADDR_CHAN_HOLD) == 0
    assert block.hold == 0
    assert all(block.admission([0] * m.DIES, [False] * m.DIES))


def test_chan_hold_fields():
    block = m.Block(REVISION)
    assert block.read(m.ADDR_CHAN_HOLD) == 0
    block.step()
    assert block.read(m.ADDR_CHAN_HOLD) == 0
    block.write(m.ADDR_CHAN_HOLD, 0xFFFF_FFFF)
    assert block.read(m.ADDR_CHAN_HOLD) == 0x0F0F
    block.write(m.ADDR_CHAN_HOLD, 0x0000_0F06)
    assert block.read(m.ADDR_CHAN_HOLD) == 0x0606
    block.write(m.ADDR_CHAN_HOLD, 0)
    assert block.read(m.ADDR_CHAN_HOLD) == 0


def test_chan_hold_write_is_never_refused():
    block = m.Block(REVISION)
    block.dies_holding = 3
    assert block.write(m.ADDR_WINDOW, 3)
    assert block.read(m.ADDR_STATUS) == m.STATUS_CONFIG_REFUSED
    block.write(m.ADDR_STATUS, m.STATUS_CONFIG_REFUSED)
    assert not block.write(m.ADDR_CHAN_HOLD, 0x5)
    assert block.read(m.ADDR_STATUS) == 0
    assert block.hold == 0x5
    assert block.read(m.ADDR_WINDOW) == 2


@pytest.mark.parametrize("seed", range(30))
def test_hold_in_mid_traffic(seed):
    rng = random.Random(seed)
    block = m.Block(REVISION, engines=rng.choice([12, 23, 24]), passes=3, words=6)
    channel = rng.randrange(m.CHANNELS)
    for _ in range(rng.randint(10, 150)):
        block.step(random_ready(rng, 0.4))
    start_beats, start_grants = len(block.beats), len(block.grants)
    block.write(m.ADDR_CHAN_HOLD, 1 << channel)

    run_until(block, lambda: block.drained() >> channel & 1, lambda: random_ready(rng))
    for _ in range(200):
        block.step(random_ready(rng))
    assert block.read(m.ADDR_CHAN_HOLD) == (1 << channel) | (1 << (channel + 8))
    assert not grants_since(block, start_grants, channel)

    after = beats_since(block, start_beats, channel)
    assert len(after) <= m.HOLD_BOUND_BEATS
    words = list(dict.fromkeys(beat[2:6] for beat in after))
    assert len(words) <= m.FIFO_DEPTH + 1
    if len(words) == m.FIFO_DEPTH + 1:
        assert [beat[6] for beat in after if beat[2:6] == words[0]] == [m.BEATS_PER_WORD - 1]

    for other in set(range(m.CHANNELS)) - {channel}:
        busy = any(block.dies[d].state != "idle" for d in range(6 * other, 6 * other + 6))
        assert grants_since(block, start_grants, other) or not busy

    block.write(m.ADDR_CHAN_HOLD, 0)
    assert block.read(m.ADDR_CHAN_HOLD) == 0
    run_until(block, block.finished, lambda: random_ready(rng))
    check_deliveries(block)


def test_hold_bound_with_the_last_beat_waiting():
    block = m.Block(REVISION, passes=1, words=8)
    port = block.channels[0]
    idle = (False, True, True, True)
    run_until(block, lambda: port.port is not None and port.port[1] == m.BEATS_PER_WORD - 1)
    run_until(block, lambda: len(port.words) == m.FIFO_DEPTH, lambda: idle)
    assert port.port[1] == m.BEATS_PER_WORD - 1

    start = len(block.beats)
    block.write(m.ADDR_CHAN_HOLD, 0x1)
    for _ in range(10):
        block.step(idle)
    assert block.drained() == 0
    run_until(block, lambda: not port.words)
    assert block.read(m.ADDR_CHAN_HOLD) == 0x0101
    assert port.port is not None
    for _ in range(10):
        block.step(idle)
    assert block.read(m.ADDR_CHAN_HOLD) == 0x0101
    block.step()
    assert port.port is None
    assert len(beats_since(block, start, 0)) == m.HOLD_BOUND_BEATS


def test_admission_of_a_held_channel():
    block = m.Block(REVISION)
    block.write(m.ADDR_CHAN_HOLD, 0x1)
    held = [0] * m.DIES
    admit = block.admission(held, [False] * m.DIES)
    assert admit == [False] * 6 + [True] * 18
    held[0] = 2
    admit = block.admission(held, [False] * m.DIES)
    assert admit[0] and not any(admit[1:6])
    block.write(m.ADDR_CHAN_HOLD, 0)
    assert all(block.admission([0] * m.DIES, [False] * m.DIES))


def admitted_channels(block, offers):
    held = [0] * m.DIES
    for die in offers:
        if block.admission(held, [False] * m.DIES)[die]:
            held[die] = 1
    return {m.channel_of(die) for die in range(m.DIES) if held[die]}


def test_long_hold_leaves_holder_places_to_the_other_channels():
    offers = list(range(6)) + [6 * c + d for d in range(6) for c in (1, 2, 3)]
    release = m.Block()
    assert admitted_channels(release, offers) == {0, 1, 2}
    held = m.Block(REVISION)
    held.write(m.ADDR_CHAN_HOLD, 0x1)
    assert admitted_channels(held, offers) == {1, 2, 3}


def test_rst_core_n_clears_hold_and_drained():
    block = m.Block(REVISION, passes=1, words=4)
    block.write(m.ADDR_CHAN_HOLD, 0x5)
    run_until(block, lambda: block.drained() == 0x5)
    assert block.read(m.ADDR_CHAN_HOLD) == 0x0505
    block.reset_core()
    assert block.read(m.ADDR_CHAN_HOLD) == 0
    block.step()
    assert block.read(m.ADDR_CHAN_HOLD) == 0
    run_until(block, block.finished)
    check_deliveries(block)


@pytest.mark.parametrize("seed", range(10))
def test_rst_chan_n_during_a_hold(seed):
    rng = random.Random(seed)
    block = m.Block(REVISION, engines=rng.choice([12, 24]), passes=2, words=6)
    for _ in range(rng.randint(30, 120)):
        block.step(random_ready(rng))
    block.write(m.ADDR_CHAN_HOLD, 0x2)
    run_until(block, lambda: block.drained() & 0x2, lambda: random_ready(rng))
    outstanding = {d: block.dies[d].delivery ^ (block.dies[d].granted > 0)
                   for d in range(m.DIES) if block.dies[d].state in ("sending", "sent")}
    start = len(block.grants)
    block.reset_chan()
    assert all(not port.words and port.port is None for port in block.channels)

    for _ in range(400):
        block.step(ALL_READY)
    assert not grants_since(block, start, 1)
    for die, delivery in outstanding.items():
        if m.channel_of(die) == 1:
            continue
        first = next(grant for grant in block.grants[start:] if grant[2] == die)
        assert first[4:] == (delivery, 0)

    start = len(block.grants)
    block.write(m.ADDR_CHAN_HOLD, 0)
    run_until(block, block.finished)
    for die, delivery in outstanding.items():
        if m.channel_of(die) == 1:
            first = next(grant for grant in block.grants[start:] if grant[2] == die)
            assert first[4:] == (delivery, 0)
    check_deliveries(block)


def test_a_held_pass_keeps_the_word_pointer_of_its_pair():
    block = m.Block(REVISION, engines=12, passes=2, words=8)
    run_until(block, lambda: block.dies[0].granted == 3)
    assert block.engines[0].sending == 0
    assert block.dies[1].state == "ready"
    start = len(block.grants)
    block.write(m.ADDR_CHAN_HOLD, 0x1)
    for _ in range(300):
        block.step()
    assert not grants_since(block, start, 0)
    assert block.engines[0].sending == 0
    assert block.dies[1].state == "ready"

    start = len(block.grants)
    block.write(m.ADDR_CHAN_HOLD, 0)
    run_until(block, block.finished)
    pair = [grant[2:] for grant in block.grants[start:] if grant[2] in (0, 1)]
    assert pair[:5] == [(0, 0, 0, word) for word in range(3, 8)]
    assert pair[5][0] == 1
    check_deliveries(block)


@pytest.mark.parametrize("offset", range(0, 60, 3))
@pytest.mark.parametrize("length", [0, 1, 2])
def test_hold_set_and_cleared_around_a_grant(offset, length):
    block = m.Block(REVISION, engines=23, passes=2, words=6)
    for _ in range(offset):
        block.step()
    start = len(block.grants)
    block.write(m.ADDR_CHAN_HOLD, 0x8)
    for _ in range(length):
        block.step()
    assert not grants_since(block, start, 3)
    block.write(m.ADDR_CHAN_HOLD, 0)
    run_until(block, block.finished)
    check_deliveries(block)


def traffic_trace(revision, engines, seed):
    rng = random.Random(seed)
    block = m.Block(revision, engines=engines, passes=3, words=5)
    for step in range(3000):
        if step in (150, 420):
            block.reset_chan()
        if step == 300:
            block.write(m.ADDR_CHAN_HOLD, 0)
        block.step(random_ready(rng))
    assert block.finished()
    return block.grants, block.beats


@pytest.mark.parametrize("engines", [12, 23, 24])
def test_revision_with_hold_clear_matches_the_release(engines):
    assert gen_cases.cases(REVISION) == gen_cases.cases()
    for name, text in gen_cases.cases(REVISION).items():
        assert (CASES / name).read_text() == text
    assert traffic_trace(REVISION, engines, 7) == traffic_trace(m.RELEASE, engines, 7)
