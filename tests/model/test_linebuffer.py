import numpy as np

from cyllene_model.linebuffer import RING_BYTES, LineBuffer
from cyllene_model.packets import pixels_to_bytes
from cyllene_model.timing import PanelTiming, frame_signals

FILL = 0xA1B2C3


def test_byte_addresses_and_word_layout():
    buffer = LineBuffer(FILL)
    buffer.frame_start()
    buffer.pixels(pixels_to_bytes([0x010203, 0x040506, 0x070809]))
    assert buffer.word(0) == 0x0102030405060708
    assert buffer.write_pointer == 1 and buffer.occupancy == 1


def test_skipped_pixels_read_back_as_fill_on_the_next_lap():
    # three laps of the ring: every byte is read once before it is skipped
    buffer = LineBuffer(FILL)
    buffer.frame_start()
    buffer.align()
    count = 3 * RING_BYTES // 3
    shown = []
    for index in range(count):
        if (index // 1000) % 2:
            buffer.skip(1)
        else:
            buffer.pixels(pixels_to_bytes([index]))
        shown.append(buffer.read_pixel())
    assert all(shown[i] == i for i in range(count) if (i // 1000) % 2 == 0)
    # pixel 1365 still holds the last byte of the first lap, which was never read before
    assert all(shown[i] == FILL for i in range(1366, count) if (i // 1000) % 2)


def test_pointer_wraps_at_1024_words():
    buffer = LineBuffer()
    buffer.frame_start()
    buffer.skip(3 * 1024)
    assert buffer.write_pointer == (9 * 1024 // 8) % 1024


def test_frame_signals_follow_the_timing():
    timing = PanelTiming(h_active=4, h_front=1, h_sync=2, h_back=1, v_active=2, v_front=1, v_sync=1, v_back=1,
                         hs_active_high=False)
    image = np.arange(8).reshape(2, 4) + 0x100
    de, hs, vs, rgb = frame_signals(timing, image)
    assert de.shape == (5, 8)
    assert de[0].tolist() == [1, 1, 1, 1, 0, 0, 0, 0] and not de[2:].any()
    assert hs[3].tolist() == [1, 1, 1, 1, 1, 0, 0, 1]
    assert vs[:, 0].tolist() == [0, 0, 0, 1, 0]
    assert rgb[1, 3] == 0x107 and rgb[0, 5] == 0
