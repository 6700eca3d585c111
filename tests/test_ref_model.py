"""PTU reference model tests"""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import ptu_ref  # noqa: E402
from ptu_ref import Completion, Message, fence_beat, pte_beat, range_beat  # noqa: E402


def ranges_of(result, client=0):
    return [(m.first_page, m.count_minus_one) for m in result.messages[client]]


def one_batch(*ranges):
    beats = [range_beat(0, first, pages) for first, pages in ranges]
    return ptu_ref.run(beats + [fence_beat(0, 0x1234)])


# PTE writes

def test_write_address_strobe_and_data():
    value = 0x8000_0000_DEAD_B001
    result = ptu_ref.run([pte_beat(0, 0x12_3456_7898, value), fence_beat(0, 1)],
                         responses=[0])

    # Address bits [4:3] are 3, so the entry sits in the top lane.
    lanes = value * (1 + (1 << 64) + (1 << 128) + (1 << 192))
    assert result.writes == [ptu_ref.Write(0x12_3456_7880, 0xFF00_0000, lanes)]
    assert result.completions == [Completion(1, 0, False, False, False, False)]


def test_writes_follow_command_order_across_batches():
    beats = [pte_beat(0, 0x1000, 1), pte_beat(0, 0x1008, 2), fence_beat(0, 5),
             pte_beat(1, 0x2010, 3), fence_beat(1, 6)]
    result = ptu_ref.run(beats, responses=[0, 0, 0])

    assert [(w.address, w.strobe) for w in result.writes] == [
        (0x1000, 0x0000_00FF), (0x1000, 0x0000_FF00), (0x2000, 0x00FF_0000)]
    assert [c.fence_id for c in result.completions] == [5, 6]
    assert [c.tag for c in result.completions] == [0, 1]


def test_unanswered_write_holds_its_epoch_and_later_ones():
    beats = [pte_beat(0, 0x1000, 1), fence_beat(0, 5), fence_beat(1, 6)]
    result = ptu_ref.run(beats, responses=[])

    assert result.completions == []
    assert result.messages[0] == []


# Coalescing

def test_overlapping_ranges_merge():
    result = one_batch((100, 10), (105, 20))

    assert ranges_of(result) == [(100, 24)]


def test_abutting_ranges_merge():
    result = one_batch((100, 10), (110, 5))

    assert ranges_of(result) == [(100, 14)]


def test_range_below_the_open_range_merges():
    result = one_batch((100, 10), (90, 10))

    assert ranges_of(result) == [(90, 19)]


def test_gap_of_one_page_does_not_merge():
    result = one_batch((100, 10), (111, 5))

    assert ranges_of(result) == [(100, 9), (111, 4)]
    assert [m.end_of_epoch for m in result.messages[0]] == [False, True]
    assert [m.number for m in result.messages[0]] == [0, 1]


def test_ranges_compare_with_the_open_range_only():
    # The third range touches the first but not the open (second) range.
    result = one_batch((100, 10), (200, 10), (110, 1))

    assert ranges_of(result) == [(100, 9), (200, 9), (110, 0)]


def test_merge_limit_at_2_pow_24_pages():
    limit = 1 << 24

    assert ptu_ref.coalesce([(0, limit - 11), (limit - 10, limit - 1)]) == [(0, limit - 1)]
    assert ptu_ref.coalesce([(0, limit - 10), (limit - 10, limit)]) == [
        (0, limit - 10), (limit - 10, limit)]
    assert ptu_ref.coalesce([(5, limit + 4), (0, 4)]) == [(5, limit + 4), (0, 4)]


def test_largest_batch_merges_into_one_message():
    # 128 abutting ranges of 65536 pages span 2^23 pages, the most a batch
    # can describe, so the merge limit never splits a real batch.
    result = one_batch(*[(i * 65536, 65536) for i in range(128)])

    assert ranges_of(result) == [(0, (1 << 23) - 1)]


def test_empty_epoch_sends_one_marker():
    result = ptu_ref.run([fence_beat(0, 9)])

    assert result.messages[3] == [Message(0, 0, 0, True, False, True, 0)]
    assert result.messages[3][0].encode() == (1 << 74) | (1 << 72)
    assert result.completions == [Completion(9, 0, False, False, False, False)]


def test_message_numbers_wrap_at_32():
    result = one_batch(*[(i * 10, 1) for i in range(40)])

    numbers = [m.number for m in result.messages[0]]
    assert numbers == [i % 32 for i in range(40)]
    assert result.messages[0][33].encode() >> 75 == 1


# Range list overflow

def test_128_ranges_fit():
    result = one_batch(*[(i * 10, 1) for i in range(128)])

    assert len(result.messages[0]) == 128
    assert not result.error_overflow
    assert not result.completions[0].invalidate_all


def test_129_ranges_invalidate_all():
    beats = [range_beat(0, i * 10, 1) for i in range(130)]
    beats += [fence_beat(0, 7), range_beat(1, 50, 1), fence_beat(1, 8)]
    result = ptu_ref.run(beats)

    assert result.messages[0] == [
        Message(0, 0, 0, True, True, False, 0),
        Message(50, 0, 1, True, False, False, 0),
    ]
    assert result.completions[0] == Completion(7, 0, True, False, False, False)
    assert not result.completions[1].invalidate_all
    assert result.error_overflow


# Command errors

def test_bad_tag_is_processed_and_flagged():
    beats = [pte_beat(5, 0x40, 0xAA), range_beat(0, 300, 4), fence_beat(0, 3),
             range_beat(1, 400, 1), fence_beat(1, 4)]
    result = ptu_ref.run(beats, responses=[0])

    assert [w.address for w in result.writes] == [0x40]
    assert result.messages[0][0] == Message(300, 3, 0, True, False, False, 0)
    assert [c.command_error for c in result.completions] == [True, False]
    assert result.error_command


def test_reserved_bits_are_flagged_per_kind():
    # Bits [112:64] of a PTE beat carry the address, so only [125:120] count.
    beats = [pte_beat(0, 0x1_0000_0000_0000 - 8, 1), fence_beat(0, 1),
             range_beat(1, 5, 1) | (1 << 57), fence_beat(1, 2),
             fence_beat(2, 3) | (1 << 21),
             fence_beat(3, 4, reserved=0x20)]
    result = ptu_ref.run(beats, responses=[0])

    assert [c.command_error for c in result.completions] == [False, True, True, True]
    assert result.messages[0][1] == Message(5, 0, 1, True, False, False, 0)


def test_invalid_beat_is_dropped_and_flagged():
    beats = [(3 << 126) | 0x55, fence_beat(0, 1)]
    result = ptu_ref.run(beats)

    assert result.writes == []
    assert result.messages[0] == [Message(0, 0, 0, True, False, True, 0)]
    assert result.completions == [Completion(1, 0, False, False, True, False)]


# Write errors

def test_error_response_marks_only_its_epoch():
    beats = [pte_beat(0, 0x100, 1), pte_beat(0, 0x108, 2), fence_beat(0, 1),
             pte_beat(1, 0x200, 3), fence_beat(1, 2)]

    # Every response other than OKAY counts, EXOKAY included.
    for status in (1, 2, 3):
        print(f"bresp {status}")
        result = ptu_ref.run(beats, responses=[0, status, 0])
        assert [c.write_error for c in result.completions] == [True, False]
        assert result.error_write


def test_error_response_on_a_batch_without_fence_sets_status_only():
    beats = [pte_beat(0, 0x100, 1), fence_beat(0, 1), pte_beat(1, 0x200, 3)]
    result = ptu_ref.run(beats, responses=[0, 3])

    assert [c.write_error for c in result.completions] == [False]
    assert result.error_write


# Clients

def test_messages_go_to_enabled_clients_only():
    mask = 0b101
    result = ptu_ref.run([range_beat(0, 7, 2), fence_beat(0, 1)], client_mask=mask)

    assert sorted(result.messages) == [0, 2]
    assert result.messages[0] == result.messages[2]
    assert result.completions[0].partial


def test_every_client_disabled_still_completes():
    result = ptu_ref.run([range_beat(0, 7, 2), fence_beat(0, 1)], client_mask=0)

    assert result.messages == {}
    assert result.completions == [Completion(1, 0, False, False, False, True)]


def test_completion_word_layout():
    word = Completion(0x1F_FFFF, 0x7F, True, False, True, False).encode()

    assert word == 0x1F_FFFF | (0x7F << 21) | (1 << 28) | (1 << 30)

