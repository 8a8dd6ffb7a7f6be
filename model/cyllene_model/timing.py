from dataclasses import dataclass

import numpy as np


@dataclass
class PanelTiming:
    h_active: int = 1920
    h_front: int = 48
    h_sync: int = 32
    h_back: int = 80
    v_active: int = 720
    v_front: int = 10
    v_sync: int = 5
    v_back: int = 15
    hs_active_high: bool = True
    vs_active_high: bool = True

    @property
    def h_total(self):
        return self.h_active + self.h_front + self.h_sync + self.h_back

    @property
    def v_total(self):
        return self.v_active + self.v_front + self.v_sync + self.v_back

    @property
    def hs_start(self):
        return self.h_active + self.h_front

    @property
    def vs_start(self):
        return self.v_active + self.v_front


def frame_signals(timing, image):
    """DE, HS, VS and RGB for every pixel cycle of one frame, as arrays of v_total x h_total.

    image holds v_active x h_active pixels as 24-bit values. RGB is zero wherever DE is low.
    """
    shape = (timing.v_total, timing.h_total)
    column = np.arange(timing.h_total)[np.newaxis, :]
    row = np.arange(timing.v_total)[:, np.newaxis]
    de = (column < timing.h_active) & (row < timing.v_active)
    hs = np.broadcast_to((column >= timing.hs_start) & (column < timing.hs_start + timing.h_sync), shape)
    vs = np.broadcast_to((row >= timing.vs_start) & (row < timing.vs_start + timing.v_sync), shape)
    if not timing.hs_active_high:
        hs = ~hs
    if not timing.vs_active_high:
        vs = ~vs
    rgb = np.zeros(shape, dtype=np.int64)
    rgb[:timing.v_active, :timing.h_active] = np.asarray(image).reshape(timing.v_active, timing.h_active)
    return de.astype(np.uint8), hs.astype(np.uint8), vs.astype(np.uint8), rgb
