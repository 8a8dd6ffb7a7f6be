import pytest

from cyllene_model.linebuffer import UNWRITTEN, FrameAssembler
from cyllene_model.packets import video_packet
from cyllene_model.parser import ReceivedPacket
from cyllene_model.router import Context, LinkConfig, Router

H_ACTIVE = 12
V_ACTIVE = 3


def received(vc, packet_type, line, pixel, count, payload=None, crc_ok=True, cut=None):
    pixels = [(line << 16) | (pixel + i) for i in range(count)]
    packet = video_packet(vc, packet_type, line, pixel, pixels)
    body = list(packet.payload if payload is None else payload)
    record = ReceivedPacket(vc, packet_type, len(body), [], 0, body, [], crc_ok, False)
    if cut is not None:
        record.payload = body[:cut]
        record.crc_ok = None
        record.aborted = True
    return record


def make_router(contexts=None, num_vc=2):
    contexts = contexts or [Context(True, 7, 0), Context(True, 9, 1)]
    config = LinkConfig(contexts=contexts, num_vc=num_vc, h_active=(H_ACTIVE, H_ACTIVE), v_active=(V_ACTIVE, V_ACTIVE))
    sinks = [FrameAssembler(H_ACTIVE, V_ACTIVE), FrameAssembler(H_ACTIVE, V_ACTIVE)]
    return Router(config, sinks), sinks


def expected_pixel(position):
    line, pixel = divmod(position, H_ACTIVE)
    return (line << 16) | pixel


def full_frame(router, vc=7):
    for line in range(V_ACTIVE):
        router.packet(received(vc, 3 if line == 0 else 2, line, 0, 6))
        router.packet(received(vc, 1, line, 6, 6))


def test_clean_frames_and_per_context_counts():
    router, sinks = make_router()
    full_frame(router)
    full_frame(router)
    frames = sinks[0].frames
    assert len(frames) == 2
    assert frames[0].pixels.tolist() == [expected_pixel(p) for p in range(H_ACTIVE * V_ACTIVE)]
    assert router.counters.context_packets[:2] == [12, 0]


def test_unaligned_context_drops_until_frame_start():
    router, sinks = make_router()
    router.packet(received(7, 2, 1, 0, 6))
    router.packet(received(7, 1, 1, 6, 6))
    assert not sinks[0].frames
    assert router.counters.position_errors == 0
    # dropped packets still count as received on their context
    assert router.counters.context_packets[0] == 2
    full_frame(router)
    assert len(sinks[0].frames) == 1 and sinks[0].commands[0] == ("frame_start",)


def test_missing_packet_is_skipped_and_filled():
    router, sinks = make_router()
    router.packet(received(7, 3, 0, 0, 6))
    router.packet(received(7, 2, 1, 0, 6))
    assert sinks[0].commands[-2:] == [("skip", 6), ("pixels", 6)]
    pixels = sinks[0].frames[0].pixels
    assert (pixels[6:12] == UNWRITTEN).all() and pixels[12] == expected_pixel(12)


@pytest.mark.parametrize("pixel", [6, 11])
def test_late_packet_is_a_position_error(pixel):
    router, sinks = make_router()
    router.packet(received(7, 3, 0, 0, 6))
    router.packet(received(7, 1, 0, 6, 6))
    router.packet(received(7, 1, 0, pixel, 1))
    assert router.counters.position_errors == 1
    assert sinks[0].frames[0].pixels[12] == UNWRITTEN


def test_frame_start_with_position_above_zero_skips_the_rest():
    router, sinks = make_router()
    router.packet(received(7, 3, 0, 0, 6))
    router.packet(received(7, 3, 0, 0, 6))
    assert sinks[0].commands == [("frame_start",), ("pixels", 6), ("skip", 30), ("frame_start",), ("pixels", 6)]
    assert sinks[0].frames[0].complete


def test_frame_start_at_position_zero_does_nothing_more():
    router, sinks = make_router()
    router.packet(received(7, 3, 0, 0, 6, payload=None, cut=4))
    router.packet(received(7, 3, 0, 0, 6))
    assert sinks[0].commands == [("frame_start",), ("pixels", 6)]


def test_line_start_after_a_full_frame_begins_the_next_frame():
    router, sinks = make_router()
    full_frame(router)
    router.packet(received(7, 2, 1, 0, 6))
    assert sinks[0].commands[-3:] == [("frame_start",), ("skip", 12), ("pixels", 6)]


@pytest.mark.parametrize("packet_type,line,pixel,count,length", [
    (1, 0, 8, 6, None),
    (1, 3, 0, 1, None),
    (3, 0, 1, 1, None),
    (2, 1, 3, 1, None),
    (1, 0, 0, 2, 9),
    (1, 0, 0, 0, None),
])
def test_position_errors(packet_type, line, pixel, count, length):
    router, sinks = make_router()
    full_frame(router)
    before = list(sinks[0].commands)
    record = received(7, packet_type, line, pixel, count)
    if length is not None:
        record.length = length
        record.payload = record.payload[:length]
    router.packet(record)
    assert router.counters.position_errors == 1
    assert sinks[0].commands == before


def test_aborted_packet_keeps_whole_pixels_only():
    router, sinks = make_router()
    router.packet(received(7, 3, 0, 0, 6, cut=4 + 3 * 2 + 2))
    router.packet(received(7, 1, 0, 6, 6))
    assert sinks[0].commands == [("frame_start",), ("pixels", 2), ("skip", 4), ("pixels", 6)]
    assert router.counters.context_packets[0] == 1


def test_unmapped_idle_and_data_packets():
    router, sinks = make_router()
    router.packet(received(3, 3, 0, 0, 6))
    idle = ReceivedPacket(3, 15, 0, [], 0, [], [], True, False)
    data = ReceivedPacket(9, 4, 2, [], 0, [1, 2], [], True, False)
    router.packet(idle)
    router.packet(data)
    assert router.counters.unmapped == 1
    assert router.counters.context_packets[:2] == [0, 1]
    assert not sinks[1].frames


def test_lowest_enabled_context_takes_the_packet():
    router, sinks = make_router([Context(False, 7, 1), Context(True, 7, 0), Context(True, 7, 1)], num_vc=4)
    router.packet(received(7, 3, 0, 0, 6))
    assert router.counters.context_packets[:3] == [0, 1, 0]
    assert sinks[0].frames and not sinks[1].frames


def test_lowest_of_two_contexts_takes_the_packet():
    router, sinks = make_router([Context(True, 7, 0), Context(True, 7, 1)])
    router.packet(received(7, 3, 0, 0, 6))
    assert router.counters.context_packets[:2] == [1, 0]
    assert sinks[0].frames and not sinks[1].frames


def test_more_contexts_than_the_router_has_are_refused():
    with pytest.raises(ValueError):
        make_router([Context(True, 1, 0), Context(True, 2, 1), Context(True, 3, 0)])


def test_two_contexts_on_one_stream_are_refused():
    with pytest.raises(ValueError):
        make_router([Context(True, 1, 0), Context(True, 2, 0)])


def test_changed_context_becomes_unaligned_between_packets():
    router, sinks = make_router()
    router.packet(received(7, 3, 0, 0, 6))
    router.apply(LinkConfig(contexts=[Context(True, 8, 0), Context(True, 9, 1)],
                            h_active=(H_ACTIVE, H_ACTIVE), v_active=(V_ACTIVE, V_ACTIVE)))
    router.packet(received(8, 1, 0, 6, 6))
    assert sinks[0].commands == [("frame_start",), ("pixels", 6)]
    router.packet(received(8, 3, 0, 0, 6))
    assert sinks[0].commands[-2:] == [("frame_start",), ("pixels", 6)]


def test_wrong_length_is_a_position_error_even_when_cut_before_the_position():
    router, sinks = make_router()
    full_frame(router)
    before = list(sinks[0].commands)
    record = received(7, 1, 0, 0, 2, cut=2)
    record.length = 9
    router.packet(record)
    assert router.counters.position_errors == 1
    assert sinks[0].commands == before


def disabled_stream_config(enable):
    return LinkConfig(contexts=[Context(True, 7, 0), Context(True, 9, 1)], stream_enable=(enable, True),
                      h_active=(H_ACTIVE, H_ACTIVE), v_active=(V_ACTIVE, V_ACTIVE))


def test_disabled_stream_drops_video_without_position_checks_and_realigns_when_enabled():
    router, sinks = make_router()
    router.packet(received(7, 3, 0, 0, 6))
    router.apply(disabled_stream_config(False))
    router.packet(received(7, 1, 0, 6, 6))
    router.packet(received(7, 1, 3, 0, 1))
    assert router.counters.position_errors == 0
    assert router.counters.context_packets[0] == 3
    router.apply(disabled_stream_config(True))
    router.packet(received(7, 1, 0, 6, 6))
    assert sinks[0].commands == [("frame_start",), ("pixels", 6)]
    router.packet(received(7, 3, 0, 0, 6))
    assert sinks[0].commands[-2:] == [("frame_start",), ("pixels", 6)]


def test_packet_in_progress_finishes_with_the_configuration_it_started_with():
    router, sinks = make_router()
    router.packet(received(7, 3, 0, 0, 6))
    line = received(7, 1, 0, 6, 6)
    router.start(line)
    router.apply(LinkConfig(contexts=[Context(True, 8, 0), Context(True, 9, 1)],
                            h_active=(H_ACTIVE, H_ACTIVE), v_active=(V_ACTIVE, V_ACTIVE)))
    router.packet(line)
    assert sinks[0].commands == [("frame_start",), ("pixels", 6), ("pixels", 6)]
    # the next packet takes the new configuration, in which no context has VC 7
    after = received(7, 1, 1, 0, 6)
    router.start(after)
    router.packet(after)
    assert router.counters.unmapped == 1 and router.counters.context_packets[0] == 2
