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
