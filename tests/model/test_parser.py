import random

from cyllene_model.packets import Packet, crc8, crc16, crc16_bitwise, data_packet, header_bytes, idle_packet
from cyllene_model.parser import Parser
from cyllene_model.source import LinkEncoder


def test_crc_check_values():
    assert crc16(b"123456789") == 0x29B1
    assert crc16_bitwise(b"123456789") == 0x29B1
    assert crc8(b"123456789") == 0xF4


def random_packets(count, rng, sizes=range(0, 60)):
    packets = []
    for _ in range(count):
        payload = bytes(rng.randrange(256) for _ in range(rng.choice(sizes)))
        packets.append(data_packet(rng.randrange(16), rng.choice([4, 5, 6]), payload))
    return packets


def parse(link, resync=(), uncorrectable=()):
    parser = Parser()
    for index, data in enumerate(link.data):
        parser.codeword(data, index in resync, index in uncorrectable)
    return parser


def payloads(parser):
    # the encoder's idle padding at the end is left out
    return [(p.vc, p.type, bytes(p.payload), p.crc_ok, p.aborted) for p in parser.packets if p.type != 15]


def sent(packets):
    return [(p.vc, p.type, p.payload, True, False) for p in packets]


def test_clean_stream_with_boundaries_at_every_offset():
    # lengths 0 to 59 put headers and CRCs across codeword ends at every offset
    rng = random.Random(30)
    packets = random_packets(400, rng)
    link = LinkEncoder().encode(packets)
    parser = parse(link)
    assert payloads(parser)[:400] == sent(packets)
    assert parser.counters.pointer_errors == 0 and parser.counters.header_errors == 0


def test_first_codeword_without_header_waits_for_a_pointer():
    rng = random.Random(31)
    packets = [idle_packet(600)] + random_packets(50, rng)
    parser = parse(LinkEncoder().encode(packets))
    assert parser.packets[0].type == 15 and not parser.packets[0].aborted
    assert payloads(parser)[:50] == sent(packets[1:])


def test_wrong_pointer_aborts_the_open_packet_and_restarts_at_the_pointer():
    packets = [idle_packet(300), data_packet(1, 4, bytes(range(40))), data_packet(2, 4, bytes(200))]
    reference = LinkEncoder().encode(packets)
    # codeword 1 really points at byte 62; send 63 so the parser restarts one byte late
    assert reference.data[1][0] == 62
    link = LinkEncoder().encode(packets, pointer_override={1: 63})
    parser = parse(link)
    assert parser.counters.pointer_errors == 1
    assert parser.packets[0].aborted and parser.packets[0].type == 15
    assert parser.counters.header_errors == 1


def test_invalid_pointer_values_count_as_pointer_errors():
    packets = [idle_packet(1000)]
    for value, errors in ((0, 1), (246, 1), (254, 1), (255, 0)):
        link = LinkEncoder().encode(packets, pointer_override={0: value})
        parser = parse(link)
        assert parser.counters.pointer_errors == errors
        assert parser.events == [(0, "pointer")] * errors
        # the padding packet behind the idle packet starts in codeword 4, the next valid pointer
        assert [p.codeword for p in parser.packets] == [4]


def test_header_error_loses_sync_until_the_next_pointer():
    rng = random.Random(32)
    packets = random_packets(60, rng, range(20, 30))
    packets[10].corrupt_header(5)
    link = LinkEncoder().encode(packets)
    parser = parse(link)
    assert parser.counters.header_errors == 1
    received = payloads(parser)
    assert received[:10] == sent(packets[:10])
    # packets are lost up to the first header of the next codeword
    resumed = sent(packets).index(received[10])
    assert 11 <= resumed <= 22
    assert received[10:] == sent(packets[resumed:])[:len(received) - 10]


def test_length_over_1024_is_a_header_error():
    packet = data_packet(1, 4, bytes(10))
    packet.length_override = 1025
    parser = parse(LinkEncoder().encode([idle_packet(10), packet, idle_packet(500)]))
    assert parser.counters.header_errors == 1


def test_crc_error_is_counted_and_the_payload_passed_on():
    packets = [data_packet(3, 4, bytes(range(30))), data_packet(3, 4, bytes(range(9)))]
    packets[0].corrupt_crc()
    parser = parse(LinkEncoder().encode(packets))
    assert parser.counters.crc_errors == 1 and parser.counters.packets >= 1
    assert parser.packets[0].crc_ok is False and bytes(parser.packets[0].payload) == bytes(range(30))
    assert parser.packets[1].crc_ok


def test_flagged_codeword_aborts_and_the_parser_resumes_at_the_next_pointer():
    rng = random.Random(33)
    packets = random_packets(80, rng, range(40, 100))
    link = LinkEncoder().encode(packets)
    for flag in ("resync", "uncorrectable"):
        parser = parse(link, **{flag: {5}})
        aborted = [p for p in parser.packets if p.aborted]
        assert len(aborted) <= 1
        complete = [(p.vc, p.type, bytes(p.payload), p.crc_ok, p.aborted) for p in parser.packets
                    if not p.aborted and p.type != 15]
        assert all(c in sent(packets) for c in complete)
        assert parser.counters.pointer_errors == 0


def test_straddling_header_with_a_wrong_pointer_is_never_started():
    # the header of the second packet is split 2 + 2 across codewords 0 and 1
    first = data_packet(1, 4, bytes(237))
    second = data_packet(2, 4, bytes(50))
    link = LinkEncoder().encode([first, second, idle_packet(300)])
    assert link.data[0][244:246] == second.encode()[:2]
    link = LinkEncoder().encode([first, second, idle_packet(300)], pointer_override={1: 100})
    parser = parse(link)
    # the restart lands in zero payload bytes, which pass as empty headers until the next pointer check
    assert parser.events[0] == (1, "pointer")
    assert [p.vc for p in parser.packets].count(2) == 0


def test_mismatch_gives_the_open_packet_no_byte_of_the_codeword():
    # the first packet fills codeword 0 after its header and ends at byte 161 of codeword 1
    first = data_packet(1, 4, bytes(range(200)) * 2)
    later = [data_packet(2, 4, bytes(30)) for _ in range(20)]
    reference = LinkEncoder().encode([first] + later)
    assert reference.data[1][0] == 162
    for pointer in (100, 200, 255):
        parser = parse(LinkEncoder().encode([first] + later, pointer_override={1: pointer}))
        assert parser.events[0] == (1, "pointer")
        assert parser.packets[0].aborted and len(parser.packets[0].payload) == 241


def test_header_across_codewords_that_fails_restarts_at_the_pointer_beyond_it():
    # the second header is split 2 + 2 across codewords 0 and 1, and the third packet starts at byte 55
    first = data_packet(1, 4, bytes(237))
    second = data_packet(2, 4, bytes(50))
    third = data_packet(3, 4, bytes(range(20)))
    second.corrupt_header(30)
    link = LinkEncoder().encode([first, second, third, idle_packet(300)])
    assert link.data[1][0] == 55
    parser = parse(link)
    assert parser.events == [(1, "header")]
    assert payloads(parser)[:2] == sent([first, third])


def test_invalid_pointer_or_one_inside_a_split_header_leaves_the_header_unchecked():
    first = data_packet(1, 4, bytes(237))
    second = data_packet(2, 4, bytes(50))
    for corrupt in (False, True):
        if corrupt:
            second.corrupt_header(30)
        for pointer in (1, 2, 0, 250):
            link = LinkEncoder().encode([first, second, idle_packet(300)], pointer_override={1: pointer})
            parser = parse(link)
            # the split header is not checked, so no header error comes before the pointer error
            assert parser.events[0] == (1, "pointer")
            assert [p.vc for p in parser.packets].count(2) == 0


def refill_link(override):
    """Codewords 0 to 6: a data packet over codewords 1 and 2 whose payload holds a header that passes its check
    (VC 3, video, 40 bytes) at data byte 40 of each, then a packet of VC 5 at data byte 13 of codewords 3 to 6.
    override maps a codeword to its pointer."""
    false_header = header_bytes(3, 1, 40)
    filler = bytes(35) + bytes(false_header) + bytes(241) + bytes(false_header) + bytes(212)
    packets = [idle_packet(239), data_packet(9, 4, filler), data_packet(5, 4, bytes(range(30)))]
    for _ in range(4):
        packets += [idle_packet(203), data_packet(5, 4, bytes(range(30)))]
    link = LinkEncoder().encode(packets, pointer_override=override)
    assert link.data[1][40:44] == link.data[2][40:44] == false_header
    assert [link.data[k][0] for k in range(7)] == [1, override.get(1, 1), override.get(2, 255), 13, 13, 13, 13]
    return link


def test_codeword_after_an_uncorrectable_one_is_not_parsed():
    # its pointer names a false header; parsed, it would open a video packet of VC 3
    link = refill_link({1: 40})
    parser = parse(link, uncorrectable={0})
    assert (parser.packets[0].codeword, parser.packets[0].vc, parser.packets[0].crc_ok) == (3, 5, True)
    assert parser.events == []

    # the same codewords with no flag are parsed from the false header
    parser = parse(link)
    assert (parser.packets[1].codeword, parser.packets[1].vc, parser.packets[1].length) == (1, 3, 40)


def test_refill_repeats_after_an_uncorrectable_codeword_and_not_after_a_resync_mark():
    # codeword 1 is itself uncorrectable, so codeword 2 only refills the history as well
    parser = parse(refill_link({1: 40, 2: 40}), uncorrectable={0, 1})
    assert parser.packets[0].codeword == 3 and parser.events == []

    # a codeword with the resync mark is not parsed, and the one after it is
    for uncorrectable in (set(), {0}):
        parser = parse(refill_link({1: 40, 2: 40}), uncorrectable=uncorrectable, resync={1})
        opened = [(p.codeword, p.vc, p.length) for p in parser.packets if p.codeword in (1, 2)]
        assert opened[0] == (2, 3, 40)


def test_refill_codeword_pointer_is_not_checked():
    packets = [idle_packet(1000)] + [data_packet(5, 4, bytes(40)) for _ in range(20)]
    for value in (0, 250, 7):
        link = LinkEncoder().encode(packets, pointer_override={1: value})
        assert parse(link).events[:1] == [(1, "pointer")]
        assert parse(link, uncorrectable={0}).events == []
