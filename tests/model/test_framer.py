import random

import pytest

from cyllene_model.framer import CHECK, HUNT, LOCK, MARKER, Framer


def frames(count, rng):
    words = []
    for _ in range(count):
        words.append(MARKER)
        words.extend(rng.getrandbits(40) for _ in range(50))
    words.append(MARKER)
    return words


def run(words, valid=None):
    framer = Framer()
    valid = valid or [True] * len(words)
    delivered = [framer.step(w, v) for w, v in zip(words, valid)]
    return framer, [d for d in delivered if d is not None]


def kinds(framer):
    return [event.kind for event in framer.events]


def test_lock_after_three_markers_and_resync_on_first_codeword():
    rng = random.Random(20)
    words = [rng.getrandbits(40) for _ in range(37)] + frames(6, rng)
    framer, delivered = run(words)
    # markers 0, 1 and 2 lock; codewords 2 to 5 are delivered
    assert framer.state == LOCK
    assert len(delivered) == 4
    assert [d.resync for d in delivered] == [True, False, False, False]
    assert delivered[0].words == words[37 + 2 * 51 + 1:37 + 2 * 51 + 51]
    assert kinds(framer) == ["lock_gained"]


def test_two_markers_do_not_lock():
    rng = random.Random(21)
    framer, delivered = run(frames(1, rng) + [rng.getrandbits(40) for _ in range(50)])
    assert framer.state == CHECK and not delivered


def test_wrong_spacing_returns_to_hunt():
    rng = random.Random(22)
    words = frames(2, rng)
    del words[60]
    framer, delivered = run(words + [rng.getrandbits(40) for _ in range(5)])
    assert framer.state == HUNT and not delivered


def test_phy_valid_low_in_check_returns_to_hunt():
    rng = random.Random(23)
    words = frames(3, rng)
    valid = [True] * len(words)
    valid[70] = False
    framer, delivered = run(words, valid)
    assert not delivered and framer.state in (HUNT, CHECK)
    assert "lock_gained" not in kinds(framer)


def test_invalid_marker_word_is_ignored_in_hunt():
    rng = random.Random(24)
    words = [MARKER] + frames(3, rng)
    valid = [False] + [True] * (len(words) - 1)
    framer, delivered = run(words, valid)
    assert len(delivered) == 1 and delivered[0].resync


def missed_at(framer):
    return [event.cycle for event in framer.events if event.kind == "marker_missed"]


def test_missed_marker_counts_for_lock_only():
    # the codeword before the missed marker is delivered like any other
    rng = random.Random(25)
    words = frames(8, rng)
    words[5 * 51] ^= 1
    framer, delivered = run(words)
    assert missed_at(framer) == [5 * 51]
    assert [d.first_cycle for d in delivered] == [m * 51 + 1 for m in range(2, 8)]
    assert framer.state == LOCK and framer.misses == 0


def test_three_missed_markers_keep_lock_and_four_lose_it():
    rng = random.Random(26)
    words = frames(12, rng)
    for marker in (4, 5, 6):
        words[marker * 51] ^= 1
    framer, delivered = run(words)
    assert framer.state == LOCK
    assert missed_at(framer) == [4 * 51, 5 * 51, 6 * 51]
    assert len(delivered) == 10

    words = frames(12, rng)
    for marker in (4, 5, 6, 7):
        words[marker * 51] ^= 1
    framer, delivered = run(words)
    assert kinds(framer).count("lock_lost") == 1
    # codewords 2 to 6 are delivered, then markers 8 to 10 lock again
    assert [d.first_cycle for d in delivered[:5]] == [m * 51 + 1 for m in range(2, 7)]
    assert [d.first_cycle for d in delivered[5:]] == [10 * 51 + 1, 11 * 51 + 1]
    assert delivered[5].resync


@pytest.mark.parametrize("slot", [0, 1, 25, 49])
def test_phy_valid_low_in_lock_discards_one_codeword(slot):
    rng = random.Random(27)
    words = frames(12, rng)
    valid = [True] * len(words)
    valid[4 * 51 + 1 + slot] = False
    framer, delivered = run(words, valid)
    assert kinds(framer)[:2] == ["lock_gained", "discard"]
    assert kinds(framer).count("discard") == 1
    # codewords 2 and 3 delivered, codeword 4 discarded, relock on markers 5 to 7 at the earliest
    first_cycles = [d.first_cycle for d in delivered]
    assert first_cycles[:2] == [2 * 51 + 1, 3 * 51 + 1]
    assert 4 * 51 + 1 not in first_cycles
    assert "marker_missed" not in kinds(framer)
    assert delivered[2].resync
    assert delivered[2].first_cycle >= 7 * 51 + 1


def test_gap_at_the_marker_position_misses_the_marker_and_discards():
    # the codeword before the gap is complete, so it is delivered; the gap still counts as a discard
    rng = random.Random(28)
    words = frames(10, rng)
    valid = [True] * len(words)
    words[4 * 51:4 * 51] = [0, 0]
    valid[4 * 51:4 * 51] = [False, False]
    framer, delivered = run(words, valid)
    assert kinds(framer)[:3] == ["lock_gained", "marker_missed", "discard"]
    assert kinds(framer).count("discard") == 1 and "lock_lost" not in kinds(framer)
    # the marker behind the gap starts the next hunt at once
    assert [d.first_cycle for d in delivered] == [2 * 51 + 1, 3 * 51 + 1] + [m * 51 + 3 for m in range(6, 10)]
