"""Small hand-worked cases for the reference model."""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rre_model as rm  # noqa: E402
import gen_cases  # noqa: E402

BASE = 0x0000_0012_3456_7000


def open_model(length, engines=4, engine=1, context=5, generation=3, descriptor=0xBEEF):
    model = rm.Model(engines)
    model.open(rm.Open(engine, context, BASE, generation, length, descriptor))
    return model


def fragment(offset, length, engine=1, context=5, generation=3, seed=7):
    return rm.Fragment(engine, context, generation, offset, length, seed)


# Checksum arithmetic
def test_ones_add_end_around_carry():
    assert rm.ones_add(0xFFFF, 0x0001) == 0x0001
    assert rm.ones_add(0x8000, 0x8000) == 0x0001
    assert rm.ones_add(0x0000, 0x0000) == 0x0000
    assert rm.ones_add(0x1234, 0xEDCB) == 0xFFFF


def test_partial_pads_and_swaps():
    assert rm.partial_sum(bytes([0x01, 0x02, 0x03]), 0) == 0x0402
    assert rm.partial_sum(bytes([0x01, 0x02, 0x03]), 1) == 0x0204


def test_partials_combine_at_odd_offset():
    # Message bytes 01 02 03 04 05 sum to 0102 + 0304 + 0500 = 0906
    first = rm.partial_sum(bytes([0x01, 0x02, 0x03]), 0)
    second = rm.partial_sum(bytes([0x04, 0x05]), 3)
    assert second == 0x0504
    assert rm.message_sum([first, second]) == 0x0906
    assert rm.message_sum([second, first]) == 0x0906


# Interval list
def test_merge_joins_both_neighbours():
    assert rm.merge_interval([(0, 64), (128, 192)], 64, 128) == [(0, 192)]


def test_merge_touching_is_not_overlap():
    assert rm.merge_interval([(0, 100)], 100, 200) == [(0, 200)]
    assert rm.merge_interval([(0, 100)], 99, 200) is None


# Header and completion words
def test_header_fields():
    frag = rm.Fragment(3, 0x12, 0x2A, 0x1234, 0x0040, reserved=(1 << 127) | (1 << 12))
    assert frag.header() == (1 << 127) | (1 << 12) | 0x0040_1234_002A_0312


def test_completion_word():
    completion = rm.Completion(engine=2, context=5, generation=7, descriptor=0x1234, checksum=0xFFFF,
                               good=True, status=rm.STATUS_OK, fragment=0, host_beats_before=0)
    assert completion.data() == 0x0702_0501_FFFF_1234


# Host beats
def test_misaligned_fragment_without_extra_beat():
    model = open_model(1000)
    assert model.fragment(fragment(8, 56)) == "written"
    assert len(model.host_beats) == 1
    beat = model.host_beats[0]
    assert beat.address == BASE
    assert beat.byte_enable == 0xFFFF_FFFF_FFFF_FF00
    assert beat.first_index == -8


def test_misaligned_fragment_with_extra_beat():
    model = open_model(1000)
    model.fragment(fragment(72, 64))
    assert [beat.address for beat in model.host_beats] == [BASE + 64, BASE + 128]
    assert [beat.byte_enable for beat in model.host_beats] == [0xFFFF_FFFF_FFFF_FF00, 0xFF]
    assert [beat.first_index for beat in model.host_beats] == [-8, 56]
    assert [beat.first for beat in model.host_beats] == [True, False]


def test_single_byte_at_end_of_line():
    model = open_model(64)
    model.fragment(fragment(63, 1))
    assert model.host_beats[0].byte_enable == 1 << 63


# Completion
def test_message_completes_with_folded_sum():
    model = open_model(128)
    model.fragment(fragment(64, 64, seed=1))
    assert model.completions == []
    model.fragment(fragment(0, 64, seed=2))
    completion = model.completions[0]
    expected = rm.ones_add(fragment(64, 64, seed=1).partial(), fragment(0, 64, seed=2).partial())
    assert completion.status == rm.STATUS_OK
    assert completion.checksum == expected
    assert completion.descriptor == 0xBEEF
    assert completion.host_beats_before == 2
    assert model.completion_count == 1


def test_good_sum_verdict():
    model = open_model(2)
    frag = fragment(0, 2)
    frag.patch = 0xFFFF
    model.fragment(frag)
    assert model.completions[0].checksum == 0xFFFF
    assert model.completions[0].good


# Exceptions
@pytest.mark.parametrize("offset, length, status", [
    (0, 0, rm.STATUS_ZERO_LENGTH),
    (900, 200, rm.STATUS_PAST_END),
    (65000, 1000, rm.STATUS_PAST_END),
    (50, 100, rm.STATUS_OVERLAP),
])
def test_exception_status(offset, length, status):
    model = open_model(60000 if offset == 65000 else 1000)
    model.fragment(fragment(0, 100))
    assert model.fragment(fragment(offset, length)) == "exception"
    assert model.completions[-1].status == status
    assert not model.completions[-1].good
    assert model.exceptions == 1
    assert model.fragment(fragment(200, 10)) == "refused"


def test_ninth_interval():
    model = open_model(2000)
    for index in range(8):
        assert model.fragment(fragment(200 * index, 10)) == "written"
    assert model.fragment(fragment(1600, 10)) == "exception"
    assert model.completions[0].status == rm.STATUS_TOO_MANY_INTERVALS


def test_nine_holes():
    model = open_model(2000)
    for index in range(7):
        assert model.fragment(fragment(100 + 200 * index, 10)) == "written"
    assert model.fragment(fragment(1500, 10)) == "exception"
    assert model.completions[0].status == rm.STATUS_TOO_MANY_INTERVALS


def test_eight_intervals_touching_the_end():
    model = open_model(2000)
    for index in range(7):
        model.fragment(fragment(100 + 200 * index, 10))
    assert model.fragment(fragment(1990, 10)) == "written"


def test_exception_sum_may_miss_late_partials():
    model = open_model(1000)
    first = fragment(0, 100, seed=1)
    second = fragment(100, 100, seed=2)
    model.fragment(first)
    model.fragment(second)
    model.fragment(fragment(150, 10))
    both = rm.ones_add(first.partial(), second.partial())
    assert model.completions[0].checksum == both
    assert model.completions[0].checksum_choices == [both, first.partial(), 0]


# Refusals
def test_refusals():
    model = open_model(100)
    assert model.fragment(fragment(0, 10, context=6)) == "refused"
    assert model.fragment(fragment(0, 10, generation=4)) == "refused"
    assert model.fragment(fragment(0, 100)) == "written"
    assert model.fragment(fragment(0, 100)) == "refused"
    assert model.fragment(fragment(0, 10, engine=4)) == "refused_engine"
    assert (model.refused_fragment, model.refused_engine, len(model.completions)) == (3, 1, 1)


def test_open_with_zero_length_stays_closed():
    model = open_model(0)
    assert model.fragment(fragment(0, 10)) == "refused"


def test_core_reset_closes_and_clears():
    model = open_model(100)
    model.fragment(fragment(0, 10, generation=9))
    model.reset_core()
    assert model.refused_fragment == 0
    assert model.fragment(fragment(10, 10)) == "refused"


# Register port
def test_register_open_and_errors():
    model = rm.Model(4)
    port = rm.RegisterPort(model)
    assert port.read(rm.REG_ID) == 0x5252_4504
    port.write(rm.REG_BASE_HI, 0x12)
    port.write(rm.RegisterPort.context_address(1, 5, 0), 0x3456_7000 | 3)
    port.write(rm.RegisterPort.context_address(1, 5, 4), (0xBEEF << 16) | 100)
    context = model.contexts[(1, 5)]
    assert (context.state, context.base, context.generation, context.length, context.descriptor) == (
        rm.OPEN, BASE, 3, 100, 0xBEEF)

    port.write(rm.RegisterPort.context_address(1, 6, 4), 100)
    assert port.read(rm.REG_STATUS) == rm.STATUS_CORE_READY | rm.STATUS_COMMIT_MISMATCH
    assert port.read(0x000C) == 0
    assert port.read(rm.REG_STATUS) & rm.STATUS_ACCESS_ERROR
    port.write(rm.REG_STATUS, rm.STATUS_ACCESS_ERROR | rm.STATUS_COMMIT_MISMATCH)
    assert port.read(rm.REG_STATUS) == rm.STATUS_CORE_READY
    port.write(rm.RegisterPort.context_address(4, 0, 0), 0)
    assert port.read(rm.REG_STATUS) & rm.STATUS_ACCESS_ERROR


def test_commit_while_core_not_ready_is_dropped():
    model = rm.Model(4)
    port = rm.RegisterPort(model)
    port.core_ready = False
    port.write(rm.RegisterPort.context_address(0, 1, 0), 0x40)
    port.write(rm.RegisterPort.context_address(0, 1, 4), 64)
    assert (0, 1) not in model.contexts
    assert port.read(rm.REG_COMPLETIONS) == 0
    assert port.read(rm.REG_STATUS) == rm.STATUS_ACCESS_ERROR


# Generated runs
@pytest.mark.parametrize("engines", [2, 4, 6])
def test_every_exception_on_every_engine(engines):
    scenario = gen_cases.build_exceptions(engines, 1)
    wanted = {rm.STATUS_OVERLAP, rm.STATUS_TOO_MANY_INTERVALS, rm.STATUS_PAST_END, rm.STATUS_ZERO_LENGTH}
    for engine in range(engines):
        seen = {completion.status for completion in scenario.model.completions if completion.engine == engine}
        assert wanted <= seen


@pytest.mark.parametrize("engines", [2, 4, 6])
def test_queue_run_completes_on_every_engine(engines):
    scenario = gen_cases.build_queues(engines, 1)
    for engine in range(engines):
        done = [completion for completion in scenario.model.completions
                if completion.engine == engine and completion.status == rm.STATUS_OK]
        assert len(done) >= 16 + 12 + 6


def test_scan_mode_run_sets_its_flag(tmp_path):
    gen_cases.build_scan_mode(4, 1).write_files(str(tmp_path))
    gen_cases.build_workload(4, 1, beats=200).write_files(str(tmp_path))
    for name, flag in (("scan_mode", 1), ("workload", 0)):
        with open(tmp_path / f"{name}_e4_ops.hex") as stream:
            info = int(stream.read().splitlines()[1], 16)
        assert (info >> 232) & 0xFF == flag
