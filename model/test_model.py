import subprocess
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mtd_model as model


# sample stream

def test_xorshift_first_step():
    assert model.xorshift32(1) == 270369
    assert model.xorshift32(0) == 0


def test_sine_table_points():
    assert model.SINE[0] == 0
    assert model.SINE[64] == 32767
    assert model.SINE[128] == 0
    assert model.SINE[192] == -32767
    assert model.SINE[32] == 23170


# log magnitude

@pytest.mark.parametrize("mag, level", [
    (0, 0),
    (1, 8),
    (2, 16),
    (3, 21),
    (16, 40),
    (31, 47),
    (24, 45),
    (1000, 87),
    (0x200000, 176),
    (0x300000, 181),
    (0x3FFFFF, 183),
])
def test_log_magnitude_table(mag, level):
    assert model.log_magnitude(mag) == level


def test_log_magnitude_sees_wrong_input():
    assert model.log_magnitude(1000) != model.log_magnitude(999 + 32)
    with pytest.raises(ValueError):
        model.log_magnitude(1 << 22)


# doppler

def test_doppler_rounds_down():
    samples_i = np.zeros((8, 512), dtype=np.int64)
    samples_q = np.zeros((8, 512), dtype=np.int64)
    samples_i[0, 0] = -1
    samples_i[3, 1] = 3
    samples_q[3, 1] = -2
    weight_i = np.zeros((8, 8), dtype=np.int64)
    weight_q = np.zeros((8, 8), dtype=np.int64)
    weight_i[0, 0] = 1
    weight_i[0, 3] = 16384
    weight_q[0, 3] = 16384
    y_i, y_q = model.doppler_filter(samples_i, samples_q, weight_i, weight_q)
    assert y_i[0, 0] == -1
    assert y_q[0, 0] == 0
    # (3 - j2)(0.5 + j0.5) = 2.5 + j0.5
    assert y_i[0, 1] == 2
    assert y_q[0, 1] == 0
    assert model.magnitude(y_i, y_q)[0, 0] == 1


# cfar

def flat_levels(value=10):
    return np.full((8, 512), value, dtype=np.int64)


def cfar_cell(levels, cell, prf_cells=100, threshold=24):
    return model.cfar_hits(levels, prf_cells, threshold)[cell] & 1


@pytest.mark.parametrize("cell, block, value, boundary", [
    (0, range(2, 18), 20, 45),
    (16, range(0, 15), 183, 35),
    (17, range(0, 16), 20, 40),
    (82, range(84, 100), 20, 40),
    (83, range(85, 100), 183, 35),
    (99, range(82, 98), 20, 45),
])
def test_cfar_edges(cell, block, value, boundary):
    levels = flat_levels()
    for r in block:
        levels[0, r] = value
    levels[0, cell] = boundary
    assert cfar_cell(levels, cell) == 1
    levels[0, cell] = boundary - 1
    assert cfar_cell(levels, cell) == 0


def test_cfar_never_hits_from_the_interval_on():
    levels = flat_levels()
    levels[0, 100] = 183
    levels[0, 511] = 183
    hits = model.cfar_hits(levels, 100, 24)
    assert hits[100] == 0
    assert hits[511] == 0


def test_cfar_window_cells():
    levels = flat_levels()
    levels[0, 50] = 35
    for r in (32, 49, 51, 68):
        levels[0, r] = 183
    assert cfar_cell(levels, 50) == 1
    levels[0, 67] = 42
    assert cfar_cell(levels, 50) == 0
    levels[0, 67] = 10
    levels[0, 33] = 42
    assert cfar_cell(levels, 50) == 0


def test_cfar_sees_wrong_interval():
    levels = flat_levels()
    levels[0, 83] = 35
    for r in range(85, 101):
        levels[0, r] = 20
    assert cfar_cell(levels, 83, prf_cells=100) == 1
    assert cfar_cell(levels, 83, prf_cells=101) == 0


def test_cfar_matches_plain_sums():
    rng = np.random.default_rng(3)
    levels = rng.integers(0, 184, size=(8, 512))
    for prf_cells, threshold in ((64, 0), (200, 30), (431, 12), (512, 255)):
        hits = model.cfar_hits(levels, prf_cells, threshold)
        for r in range(512):
            expected = 0
            for f in range(8):
                lag = [levels[f, c] for c in range(r - 17, r - 1) if 0 <= c < prf_cells]
                lead = [levels[f, c] for c in range(r + 2, r + 18) if 0 <= c < prf_cells]
                scale = 16 * ((len(lag) == 16) + (len(lead) == 16))
                total = sum(lag) * (len(lag) == 16) + sum(lead) * (len(lead) == 16)
                if r < prf_cells and scale * levels[f, r] > total + scale * threshold:
                    expected |= 1 << f
            assert hits[r] == expected, (prf_cells, r)


# coincidence

def empty_banks():
    return [[[0] * 512 for _ in range(4)] for _ in range(4)]


def test_three_of_four_within_one_cell():
    prf_cells = [100, 101, 102, 103]
    banks = empty_banks()
    banks[0][0][50] = 0x01
    banks[1][0][48] = 0x02
    banks[2][0][47] = 0x04
    candidates = model.coincidence(banks, prf_cells, 400)
    assert [(c.first, c.last) for c in candidates] == [(149, 150), (250, 251)]
    candidate = candidates[1]
    assert candidate.range_cell == 250
    assert candidate.extent == 1
    assert candidate.masks == [0x01, 0x02, 0x04, 0]
    assert len(model.coincidence(banks, prf_cells, 200)) == 1


def test_two_bursts_do_not_pass():
    prf_cells = [100, 101, 102, 103]
    banks = empty_banks()
    banks[0][0][50] = 0x01
    banks[1][0][48] = 0x02
    assert model.coincidence(banks, prf_cells, 400) == []


def test_centre_cell_needed():
    prf_cells = [128, 128, 128, 128]
    banks = empty_banks()
    for k in range(4):
        banks[k][1][10 if k < 2 else 12] = 0x10
    assert model.coincidence(banks, prf_cells, 128) == []


def test_neighbours_outside_the_range_read_zero():
    prf_cells = [100, 100, 100, 100]
    banks = empty_banks()
    banks[0][2][0] = 0x80
    banks[1][2][0] = 0x80
    banks[2][2][99] = 0x80
    assert model.coincidence(banks, prf_cells, 100) == []
    candidates = model.coincidence(banks, prf_cells, 101)
    assert [(c.beam, c.first, c.last) for c in candidates] == [(2, 99, 100)]


def test_candidates_ending_together_in_beam_order():
    prf_cells = [64, 64, 64, 64]
    banks = empty_banks()
    for b in (3, 1):
        for k in range(3):
            banks[k][b][20] = 0x01
    candidates = model.coincidence(banks, prf_cells, 64)
    assert [c.beam for c in candidates] == [1, 3]


def test_coincidence_sees_wrong_interval():
    banks = empty_banks()
    banks[0][0][50] = 0x01
    banks[1][0][48] = 0x02
    banks[2][0][47] = 0x04
    assert model.coincidence(banks, [100, 101, 103, 103], 400) != model.coincidence(banks, [100, 101, 102, 103], 400)


def test_mod4_pattern_needs_a_change_of_residue_class():
    banks = empty_banks()
    for k in range(4):
        for q in range(0 if k < 2 else 2, 512, 4):
            banks[k][0][q] = 0x01
    assert model.coincidence(banks, [512, 512, 512, 512], 4096) == []
    assert len(model.coincidence(banks, [512, 512, 510, 510], 4096)) > 500


def plain_passes(banks, prf_cells, unfold_cells, beam, u):
    def byte(k, v):
        return banks[k][beam][v % prf_cells[k]] if 0 <= v < unfold_cells else 0

    near = []
    for k in range(4):
        mask = 0
        for v in (u - 1, u, u + 1):
            mask |= byte(k, v)
        near.append(mask)
    return len([m for m in near if m]) >= 3 and any(byte(k, u) for k in range(4)), near


def test_coincidence_matches_plain_rules():
    rng = np.random.default_rng(7)
    prf_cells = [67, 73, 64, 80]
    banks = empty_banks()
    for k in range(4):
        for b in range(4):
            for q in rng.choice(prf_cells[k], size=6, replace=False):
                banks[k][b][int(q)] = int(rng.integers(1, 256))
    unfold_cells = 900

    expected = []
    for b in range(4):
        u = 0
        while u < unfold_cells:
            passes, masks = plain_passes(banks, prf_cells, unfold_cells, b, u)
            if not passes:
                u += 1
                continue
            first = u
            while u + 1 < unfold_cells and plain_passes(banks, prf_cells, unfold_cells, b, u + 1)[0]:
                u += 1
                masks = [m | n for m, n in zip(masks, plain_passes(banks, prf_cells, unfold_cells, b, u)[1])]
            expected.append((u, b, first, masks))
            u += 1
    expected.sort(key=lambda c: (c[0], c[1]))

    found = [(c.last, c.beam, c.first, c.masks) for c in model.coincidence(banks, prf_cells, unfold_cells)]
    assert len(found) > 5
    assert found == expected


# velocity

def test_predicted_filter():
    assert model.predicted_filter(5, 2048) == 1
    assert model.predicted_filter(100, 1000) == 4
    assert model.predicted_filter(255, 0xFFFF) == 7


def test_lowest_bin_with_three_votes():
    steps = [8192, 8192, 16384, 0]
    masks = [1 << 5, 1 << 5, 1 << 2, 1 << 0]
    assert model.resolve_velocity(masks, steps, 256) == (5, 0xF)
    assert model.resolve_velocity(masks, steps, 5) is None


def test_velocity_sees_wrong_steps():
    masks = [1 << 5, 1 << 5, 1 << 2, 1 << 0]
    assert model.resolve_velocity(masks, [8192, 8192, 16384, 0], 256) != model.resolve_velocity(masks, [8192, 8192, 8192, 0], 256)


# reports

def test_plot_packing():
    word = model.pack_plot(2, 0x1234, 0xABC, 0x5A, 1, 0xF, 0x7, [1, 2, 3, 4], 0xF)
    assert word == 0x42469578B5F78D1F


def test_closing_packing():
    word = model.pack_closing(0xBEEF, 0x2AA, 1, 0, 1, 0x8421, 0xFFF, 40, 1)
    assert word == 0xDF77D5561087FFFF


def test_packing_sees_swapped_fields():
    good = model.pack_plot(2, 0x1234, 0xABC, 0x5A, 1, 0xF, 0x7, [1, 2, 3, 4], 0xF)
    assert model.pack_plot(2, 0x1234, 0xABC, 0x5A, 1, 0xF, 0x7, [4, 3, 2, 1], 0xF) != good
    assert model.decode_report(good)["filters"] == [1, 2, 3, 4]


def test_unresolved_plot_fields():
    candidate = model.Candidate(1, 10, 12, [0b0110, 0, 0b1000, 0b0001])
    fields = model.decode_report(model.plot_report(candidate, 7, [0, 0, 0, 0], 256))
    assert fields["resolved"] == 0
    assert fields["velocity"] == 0
    assert fields["votes"] == 0
    assert fields["bursts"] == 0b1101
    assert fields["filters"] == [1, 0, 3, 0]
    assert fields["range"] == 11
    assert fields["extent"] == 2


# partition tags

def quiet_partition():
    registers = model.BeamRegisters()
    registers.run = 1
    registers.weights = [0] * 256
    return model.Partition(registers)


def feed(partition, tags):
    bursts = []
    for tag in tags:
        records = partition.accept(tag, 0, 0)
        if records is not None:
            bursts.append(records[0][:2])
    return bursts


def dwell_tags():
    return [model.nominal_tag(s) for s in range(model.DWELL_SAMPLES)]


def test_partition_dwell_bit_and_bursts():
    partition = quiet_partition()
    assert feed(partition, [1, 2] + dwell_tags() + dwell_tags()) == [(0, k) for k in range(4)] + [(1, k) for k in range(4)]
    assert partition.dropped_samples == 2


def test_partition_misplaced_tag_drops_rest_of_dwell():
    partition = quiet_partition()
    tags = dwell_tags()
    tags[8192 + 700] = 2
    assert feed(partition, tags + dwell_tags()) == [(0, 0), (0, 1)] + [(1, k) for k in range(4)]
    assert partition.tag_errors == 1


def test_tag3_where_tag2_is_due_is_a_tag_error():
    partition = quiet_partition()
    tags = dwell_tags()
    tags[4096] = 3
    assert feed(partition, tags) == [(0, 0)]
    assert partition.tag_errors == 1
    assert partition.dropped_samples == 4096 * 3 - 1


def test_samples_between_dwells_are_dropped_samples():
    partition = quiet_partition()
    tags = dwell_tags()
    tags[100] = 2
    feed(partition, tags + [1, 2, 1] + dwell_tags()[:10])
    assert partition.tag_errors == 1
    assert partition.dropped_samples == 16384 - 101 + 3
    assert partition.in_dwell


def test_clearing_run_ends_the_dwell_without_a_tag_error():
    partition = quiet_partition()
    tags = dwell_tags()
    feed(partition, tags[:5000])
    partition.registers.run = 0
    feed(partition, [1, 1, 3])
    partition.registers.run = 1
    assert feed(partition, tags[5003:]) == []
    assert partition.tag_errors == 0
    assert partition.dropped_samples == 3 + 16384 - 5003
    assert not partition.in_dwell


def cut_burst(partition, error_cell, echo_cell):
    """Sends burst 0 up to a tag error at error_cell of pulse 7, with an echo at echo_cell."""
    partition.registers.thresholds = [0] * 4
    partition.registers.weights = [0x7FFF0000] * 256
    tags = dwell_tags()
    tags[7 * 512 + error_cell] = 2
    records = []
    for s, tag in enumerate(tags[:7 * 512 + error_cell + 1]):
        block = partition.accept(tag, 1000 if s % 512 == echo_cell else 0, 0)
        if block is not None:
            records += block
    return records


def test_tag_error_in_pulse7_completes_the_started_burst():
    partition = quiet_partition()
    records = cut_burst(partition, 101, 40)
    assert partition.tag_errors == 1
    assert [r[2] for r in records] == list(range(512))
    assert records[40][3] != 0
    assert all(r[3] == 0 for r in records[100:])


@pytest.mark.parametrize("cell, burst_sent", [(1, False), (2, True)])
def test_burst_counts_as_started_from_its_first_pair(cell, burst_sent):
    partition = quiet_partition()
    tags = dwell_tags()
    tags[7 * 512 + cell] = 2
    assert feed(partition, tags[:7 * 512 + cell + 1]) == ([(0, 0)] if burst_sent else [])


def test_cut_burst_sees_a_pair_without_pulse7(monkeypatch):
    assert cut_burst(quiet_partition(), 101, 100)[100][3] == 0
    original = model.Partition.records
    monkeypatch.setattr(model.Partition, "records", lambda self, burst, stored: original(self, burst, model.CELLS))
    assert cut_burst(quiet_partition(), 101, 100)[100][3] != 0


# top dwell rules

def records(bit, burst, hits=0):
    return [(bit, burst, r, hits) for r in range(512)]


def quiet_top():
    registers = model.TopRegisters()
    registers.unfold_cells = 64
    return model.Top(registers)


def test_full_mask_starts_the_pass():
    top = quiet_top()
    for k in range(4):
        for b in range(4):
            for record in records(0, k):
                top.receive(b, record)
    closing = model.decode_report(top.reports[-1])
    assert closing["missing"] == 0
    assert closing["early"] == 0
    assert closing["last"] == 63


def test_next_dwell_starts_a_waiting_pass():
    top = quiet_top()
    for k in range(2):
        for b in range(4):
            for record in records(0, k):
                top.receive(b, record)
    assert top.reports == []
    top.receive(2, (1, 0, 0, 0))
    closing = model.decode_report(top.reports[-1])
    assert closing["dwell"] == 0
    assert closing["missing"] == 0xFF00
    assert closing["early"] == 1
    assert top.dwells[1].half == 1
    top.receive(0, (1, 0, 0, 0))
    assert top.joined[0] is top.dwells[1]


def test_timeout_after_burst3():
    top = quiet_top()
    for k in range(4):
        for b in range(3):
            for record in records(0, k):
                top.receive(b, record)
    assert top.reports == []
    top.fire_timeouts()
    assert model.decode_report(top.reports[-1])["missing"] == 0x8888


def test_wrong_dwell_bit_is_a_link_error():
    top = quiet_top()
    top.receive(0, (0, 0, 0, 0))
    top.receive(0, (1, 0, 1, 0))
    top.receive(1, (0, 0, 1, 0))
    assert top.link_errors == 2


# generated cases

def read_words(path):
    return [int(line, 16) for line in path.read_text().split("\n") if line and not line.startswith("//")]


# the cases beyond the released ones live in bench/bench.patch, so the cases are read from a laid-out tree
@pytest.fixture(scope="module")
def case_tree(tmp_path_factory):
    root = Path(__file__).resolve().parent.parent
    tree = tmp_path_factory.mktemp("bench") / "tree"
    subprocess.run([str(root / "scripts" / "bench_tree.sh"), str(tree)], check=True)
    return tree / "tests" / "cases"


def test_bench_patch_leaves_the_released_cases_alone(case_tree):
    import make_cases

    frozen = [path for path in make_cases.CASES_DIR.rglob("*") if path.is_file() and path.name != "README.rst"]
    assert len(frozen) > 30
    for path in frozen:
        assert (case_tree / path.relative_to(make_cases.CASES_DIR)).read_bytes() == path.read_bytes(), path


def test_committed_cases_match_the_model(case_tree):
    import make_cases

    for build in make_cases.CASES:
        case = build()
        reports, _ = model.run_case(case)
        folder = case_tree / case.name
        assert read_words(folder / "expect.hex") == reports, case.name
        assert read_words(folder / "params.hex")[-1] == len(reports), case.name


def test_committed_host_cases_match_the_model(case_tree):
    import make_cases

    for build in make_cases.HOST_CASES:
        case, late = build()
        reports, _ = make_cases.run_host_case(case, late)
        folder = case_tree / case.name
        assert read_words(folder / "expect.hex") == reports, case.name
        assert read_words(folder / "params.hex")[-2:] == [len(reports), len(late)], case.name
        assert read_words(folder / "late.hex") == [word for write in late for word in write], case.name


def test_expected_reports_see_a_changed_target():
    import make_cases

    case = make_cases.residue511()
    reports, _ = model.run_case(case)
    case.targets = [t for t in case.targets if not (t.beam == 2 and t.burst == 3)]
    changed, _ = model.run_case(case)
    assert len(changed) == len(reports) - 1


def test_beam_faults_sees_a_stale_written_mask(monkeypatch):
    import make_cases

    case = make_cases.beam_faults()
    reports, _ = model.run_case(case)

    class StaleTop(model.Top):
        def open_dwell(self):
            previous = self.halves[self.next_number % 2]
            dwell = super().open_dwell()
            if previous is not None:
                dwell.written = previous.written
            return dwell

    monkeypatch.setattr(model, "Top", StaleTop)
    stale, _ = model.run_case(case)
    assert stale != reports


class OldJoinTop(model.Top):
    """Joins the newest dwell whenever the beam has not joined it, as before the join rule."""

    def join(self, beam):
        if self.newest is not None and self.joined[beam] is not self.newest:
            self.joined[beam] = self.newest
        else:
            self.joined[beam] = self.open_dwell()


def lost_dwell(top):
    for dwell, beams in ((0, range(4)), (1, range(1, 4))):
        for k in range(4):
            for b in beams:
                for record in records(dwell, k):
                    top.receive(b, record)
        top.fire_timeouts()
    top.receive(0, (0, 0, 0, 0))


def test_lowest_beam_returning_after_a_lost_dwell_opens_the_next_dwell():
    top = quiet_top()
    lost_dwell(top)
    assert len(top.dwells) == 3
    assert top.joined[0] is top.dwells[2]
    assert top.dwells[2].half == 0
    top.receive(1, (0, 0, 0, 0))
    assert top.joined[1] is top.dwells[2]


def test_join_rule_sees_the_old_join():
    with pytest.raises(model.TimingDependent):
        lost_dwell(OldJoinTop(quiet_top().registers))


def test_beam_joins_before_burst1_and_not_after():
    top = quiet_top()
    for b in (1, 2):
        top.receive(b, (0, 0, 0, 0))
    top.receive(0, (0, 0, 0, 0))
    assert len(top.dwells) == 1
    top.receive(1, (0, 1, 0, 0))
    top.receive(3, (0, 0, 0, 0))
    assert len(top.dwells) == 2
    assert top.joined[3] is top.dwells[1]


def test_rejoin_case_sees_the_old_join(monkeypatch):
    import make_cases

    case = make_cases.rejoin()
    reports, top = model.run_case(case)
    assert [model.decode_report(r)["missing"] for r in reports if r >> 63] == [0x1111, 0]
    assert {model.decode_report(r)["beam"] for r in reports[4:] if not r >> 63} == {0, 1, 2, 3}
    monkeypatch.setattr(model, "Top", OldJoinTop)
    with pytest.raises(model.TimingDependent):
        model.run_case(case)


# register writes

def test_register_takes_the_field_then_clamps():
    top = model.TopRegisters()
    top.write(0x0021, 0xFFFF_FC00 | 100)
    top.write(0x0022, 0x400 | 20)
    top.write(0x0024, 0x2000 | 4095)
    top.write(0x0025, 0x200)
    top.write(0x0029, 0x1_2345)
    assert top.prf_cells == [512, 100, 64, 512]
    assert top.unfold_cells == 4095
    assert top.vel_bins == 1
    assert top.vel_steps[1] == 0x2345
    beam = model.BeamRegisters()
    beam.write(0x0025, 0x800 | 300)
    beam.write(0x0026, 1000)
    assert beam.prf_cells == [512, 300, 512, 512]


def whole_word_clamp(self, address, data):
    if 0x0020 <= address <= 0x0023:
        self.prf_cells[address - 0x0020] = model.clamp(data, 64, 512)


def test_field_rule_sees_a_whole_word_clamp(monkeypatch):
    monkeypatch.setattr(model.TopRegisters, "write", whole_word_clamp)
    top = model.TopRegisters()
    top.write(0x0021, 0xFFFF_FC00 | 100)
    assert top.prf_cells[1] != 100


# broadcast writes

def test_broadcast_write_skips_the_top():
    top, beams = model.apply_ring_writes([
        (model.BROADCAST, 0x0010, 1),
        (model.BROADCAST, 0x0024, 200),
        (0, 0x0025, 77),
        (2, 0x0020, 9),
    ])
    assert top.unfold_cells == 4096
    assert top.vel_bins == 77
    assert [b.run for b in beams] == [1, 1, 1, 1]
    assert [b.prf_cells[0] for b in beams] == [200] * 4
    assert [b.thresholds[0] for b in beams] == [24, 9, 24, 24]


def test_broadcast_rule_sees_a_top_that_executes_it(monkeypatch):
    def execute_everywhere(writes):
        top = model.TopRegisters()
        beams = [model.BeamRegisters() for _ in range(model.BEAMS)]
        for node, address, data in writes:
            for target in ([top] + beams if node == model.BROADCAST else [([top] + beams)[node]]):
                target.write(address, data)
        return top, beams

    monkeypatch.setattr(model, "apply_ring_writes", execute_everywhere)
    top, _ = model.apply_ring_writes([(model.BROADCAST, 0x0024, 200)])
    assert top.unfold_cells != 4096
    with pytest.raises(NotImplementedError):
        model.apply_ring_writes([(model.BROADCAST, 0x0010, 1)])


# coincidence register

@pytest.mark.parametrize("field, pass_bursts, vote_bursts", [
    (0, 2, 3), (1, 2, 3), (2, 2, 3), (3, 3, 3), (4, 4, 4), (5, 4, 4), (6, 4, 4), (7, 4, 4),
])
def test_coincidence_fields_clamp_to_their_ends(field, pass_bursts, vote_bursts):
    top = model.TopRegisters()
    top.write(0x0026, 0xFFFF_FF88 | (field << 4) | field)
    assert (top.pass_bursts, top.vote_bursts) == (pass_bursts, vote_bursts)
    assert top.coincidence_word == pass_bursts | (vote_bursts << 4)


def test_coincidence_fields_are_independent():
    top = model.TopRegisters()
    top.write(0x0026, 0x04)
    assert (top.pass_bursts, top.vote_bursts) == (4, 3)
    top.write(0x0026, 0x42)
    assert (top.pass_bursts, top.vote_bursts) == (2, 4)


def test_coincidence_reset_values():
    top = model.TopRegisters()
    assert top.coincidence_word == 0x33
    top.write(0x0026, 0x44)
    top.reset()
    assert (top.pass_bursts, top.vote_bursts) == (3, 3)


def test_broadcast_coincidence_write_skips_the_top():
    top, beams = model.apply_ring_writes([(model.BROADCAST, 0x0026, 0x142)])
    assert top.coincidence_word == 0x33
    assert [b.prf_cells[2] for b in beams] == [0x142] * 4


def found_in(bursts, cell=30):
    banks = empty_banks()
    for k in bursts:
        banks[k][0][cell] = 1 << k
    return banks


@pytest.mark.parametrize("pass_bursts, passing", [(2, [2, 3, 4]), (3, [3, 4]), (4, [4])])
def test_pass_bursts_bound(pass_bursts, passing):
    prf_cells = [64, 64, 64, 64]
    for count in range(1, 5):
        candidates = model.coincidence(found_in(range(count)), prf_cells, 64, pass_bursts)
        assert (len(candidates) == 1) == (count in passing), count
    assert model.coincidence(found_in(range(3)), prf_cells, 64) == model.coincidence(found_in(range(3)), prf_cells, 64, 3)


def test_two_bursts_still_need_the_centre_cell():
    banks = empty_banks()
    banks[0][0][10] = 1
    banks[1][0][12] = 1
    assert model.coincidence(banks, [64] * 4, 64, 2) == []
    banks[1][0][11] = 1
    assert [(c.first, c.last) for c in model.coincidence(banks, [64] * 4, 64, 2)] == [(10, 11)]


def test_vote_bursts_bound():
    steps = [8192, 8192, 16384, 0]
    three = [1 << 5, 1 << 5, 1 << 2, 1 << 7]
    four = [1 << 5, 1 << 5, 1 << 2, 1 << 0]
    assert model.resolve_velocity(three, steps, 256, 3) == (5, 0x7)
    assert model.resolve_velocity(three, steps, 256, 4) is None
    assert model.resolve_velocity(four, steps, 256, 4) == (5, 0xF)
    two_bursts = model.Candidate(0, 10, 10, [1 << 5, 1 << 5, 0, 0])
    assert model.decode_report(model.plot_report(two_bursts, 0, steps, 256, 3))["resolved"] == 0


def two_burst_dwell(top, bit):
    for k in range(4):
        for b in range(4):
            for record in records(bit, k):
                if b == 0 and k < 2 and record[2] == 20:
                    record = record[:3] + (1,)
                top.receive(b, record)


def test_rule_is_taken_as_each_pass_starts():
    top = quiet_top()
    two_burst_dwell(top, 0)
    top.registers.write(0x0026, 0x42)
    two_burst_dwell(top, 1)
    top.registers.write(0x0026, 0x33)
    plots = [model.decode_report(r) for r in top.reports if not r >> 63]
    assert [(p["dwell"], p["range"], p["resolved"]) for p in plots] == [(1, 20, 0)]
    assert [d.summary["pass_bursts"] for d in top.dwells] == [3, 2]


# top writes during the stream

def test_top_write_lands_between_record_windows():
    import make_cases

    case = make_cases.coincidence_case("slots", None, dwells=2)
    index = make_cases.sample_index
    assert make_cases.top_write_slot(case, index(1, 0, 3, 0), 0) == 4
    assert make_cases.top_write_slot(case, index(0, 1, 3, 0), 0) == 1
    assert make_cases.top_write_slot(case, index(1, 3, 7, 511), 200000) == 8
    for sample, delay in ((index(0, 3, 7, 0), 0), (index(1, 0, 0, 0), 0), (index(0, 3, 6, 0), 30000)):
        with pytest.raises(model.TimingDependent):
            make_cases.top_write_slot(case, sample, delay)


def test_top_write_applies_from_the_next_pass():
    import make_cases

    case, late = make_cases.coincidence_write()
    _, top = make_cases.run_host_case(case, late)
    assert [(d.summary["pass_bursts"], d.summary["vote_bursts"]) for d in top.dwells] == [(3, 3), (2, 4)]
    assert top.registers.coincidence_word == 0x42


def test_host_case_sees_a_dropped_top_write():
    import make_cases

    case, late = make_cases.coincidence_write()
    reports, _ = make_cases.run_host_case(case, late)
    dropped, _ = make_cases.run_host_case(case, [])
    assert len(dropped) != len(reports)
    early = [(make_cases.sample_index(0, 3, 7, 100), 0, 0, 0x0026, 0x42)]
    with pytest.raises(model.TimingDependent):
        make_cases.run_host_case(case, early)


# coincidence cases

def plots_by_bursts(reports):
    found = {}
    for word in reports:
        fields = model.decode_report(word)
        if fields["type"] == "plot":
            count = bin(fields["bursts"]).count("1")
            found.setdefault(count, []).append(fields["resolved"])
    return found


def test_coincidence_cases_pass_and_reject_at_their_bounds():
    import make_cases

    found = {}
    for build in (make_cases.coincidence_reset, make_cases.pass_bursts_2, make_cases.pass_bursts_4, make_cases.vote_bursts_4):
        case = build()
        found[case.name] = plots_by_bursts(model.run_case(case)[0])

    # eight early reflectors and one late one in four bursts, per beam
    assert found["coincidence_reset"] == {3: [1] * 4, 4: [1] * 16}
    assert found["pass_bursts_2"] == {2: [0] * 4, 3: [1] * 4, 4: [1] * 16}
    assert found["pass_bursts_4"] == {4: [1] * 16}
    assert found["vote_bursts_4"][3] == [0] * 4
    assert sorted(found["vote_bursts_4"][4]) == [0] * 4 + [1] * 12


def test_coincidence_plan_keeps_its_reflectors_apart():
    import make_cases

    for beam in range(4):
        plan = make_cases.coincidence_plan(beam)
        assert [len(r.bursts) for r in plan] == [4, 4, 1, 2, 3, 4, 4]
        assert plan[1].unfolded < plan[3].unfolded
        assert make_cases.fits(list(plan[:-1]), plan[-1])
