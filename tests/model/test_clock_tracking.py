from cyllene_model import pll
from cyllene_model.clock_tracking import ClockTracker, TrackConfig, wrap_signed

NOMINAL = 15099494
LOW = 15034063
HIGH = 15164925


def tracker(kp=10, ki=10, enable=True):
    config = TrackConfig(enable=enable, kp_shift=kp, ki_shift=ki, nominal=NOMINAL, ffw_min=LOW, ffw_max=HIGH)
    return ClockTracker(config)


def test_first_samples_follow_the_equations():
    loop = tracker()
    # e = 44: integ 45,056, ffw = nominal + 45,056 + 176
    assert loop.sample(300) == (15144726, True)
    assert loop.integ == 45056
    # e = -56: integ 45,056 - 57,344 = -12,288, ffw = nominal - 57,344 - 48
    assert loop.sample(200) == (15042102, True)
    assert loop.integ == -12288


def test_integrator_shift_rounds_towards_minus_infinity():
    loop = tracker(kp=0, ki=0)
    assert loop.sample(255) == (NOMINAL - 1 - 1, True)
    assert loop.integ == -1


def test_saturation_holds_the_integrator():
    loop = tracker()
    loop.sample(260)
    held = loop.integ
    assert loop.sample(512) == (HIGH, True) and loop.integ == held
    assert loop.sample(0) == (LOW, True) and loop.integ == held


def test_hold_while_the_master_is_not_aligned_or_disabled():
    loop = tracker()
    first = loop.sample(270)
    assert loop.sample(400, aligned=False) == (first[0], False)
    assert loop.sample(400, master_enabled=False) == (first[0], False)
    assert loop.integ == 14 << 10


def test_disabled_loop_drives_the_nominal_word():
    loop = tracker(enable=False)
    assert loop.sample(500) == (NOMINAL, False)
    assert loop.integ == 0


def test_integrator_wraps_at_32_bits():
    assert wrap_signed(1 << 31, 32) == -(1 << 31)
    assert wrap_signed(-(1 << 31) - 1, 32) == (1 << 31) - 1
    loop = tracker(kp=0, ki=15)
    loop.integ = (1 << 31) - 1000
    # the candidate passes 2^31 without wrapping in the sum, so the word saturates high and the integrator stays
    assert loop.sample(300) == (HIGH, True)
    assert loop.integ == (1 << 31) - 1000
    # a candidate kept by the loop is stored in 32 bits
    loop = ClockTracker(TrackConfig(enable=True, kp_shift=0, ki_shift=0, nominal=0, ffw_min=0, ffw_max=(1 << 24) - 1))
    loop.integ = (1 << 31) - 1
    assert loop.sample(257) == ((1 << 23) + 1, True)
    assert loop.integ == -(1 << 31)


def test_pll_nominal_and_range():
    assert abs(pll.frequency(NOMINAL) - 93.6e6) < 2.0
    assert abs((pll.frequency(HIGH) / pll.frequency(NOMINAL) - 1) * 1e6 - 1000) < 1
    assert abs((pll.frequency(LOW) / pll.frequency(NOMINAL) - 1) * 1e6 + 1000) < 1
    assert pll.frequency(HIGH) < 100e6
