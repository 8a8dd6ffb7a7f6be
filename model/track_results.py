import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from cyllene_model import pll  # noqa: E402
from cyllene_model.clock_tracking import TrackConfig  # noqa: E402
from cyllene_model.linebuffer import QUARTER_WORDS  # noqa: E402
from cyllene_model.occupancy import run_loop  # noqa: E402
from cyllene_model.source import BLOCK, GRADE_6G25  # noqa: E402

PIXELS_PER_WORD = 8 / 3
SAMPLING_LABELS = {"active_line_start": "first active pixel, active lines", "hs_every_line": "HS, every line"}

# link level, traffic label, spread, bytes early, plotted to
TRAFFIC = [
    (BLOCK, "back to back", False, 0, "occupancy.png"),
    (GRADE_6G25, "back to back", False, 0, "occupancy_6g25_back_to_back.png"),
    (GRADE_6G25, "paced", True, 0, "occupancy_6g25.png"),
    # every packet 1,140 bytes before its spread start, so that stream 0 runs up to the 1,020-byte bound ahead
    (GRADE_6G25, "paced, 1,140 bytes early", True, 1140, None),
]


def table_row(level, traffic, runs):
    worst = max(r.worst_words for r in runs)
    low = min(r.stream_min[0] for r in runs)
    high = max(r.stream_max[0] for r in runs)
    settle = [r.settle_time for r in runs]
    settled = "not settled" if any(np.isnan(settle)) else f"{1e3 * max(settle):.1f} ms"
    faults = sum(sum(r.underflows) + sum(r.overflows) for r in runs)
    ahead = max(max(a for a, _ in r.run_ahead) for r in runs)
    return [f"{level.link_hz / 1e6:g}", traffic, f"{ahead:.0f}", SAMPLING_LABELS[runs[0].sampling],
            f"{runs[0].ppm:+.0f}", str(len(runs)), str(runs[0].frames), f"{worst * PIXELS_PER_WORD:.0f}",
            f"{low} / {high}", settled, f"{runs[0].final_ffw_ppm:+.1f}", str(faults)]


def rst_table(rows):
    header = ["link (MHz)", "traffic", "run-ahead (bytes)", "sampling", "offset (ppm)", "runs", "frames",
              "worst deviation (pixels)", "min / max (words)", "settling", "final FFW (ppm)", "under/overflows"]
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def plot(runs, path):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt

    nominal = TrackConfig().nominal
    figure, axes = plt.subplots(2, 1, figsize=(9, 6), sharex=True)
    for run in runs:
        # the first three frames hold the whole transient
        shown = slice(0, 3 * 750)
        time = 1e3 * run.sample_time[shown]
        active = (np.arange(time.size) % 750) < 720
        low = run.line_min[shown][active]
        high = run.line_max[shown][active]
        samples = run.sample_occupancy[shown][active]
        label = f"{run.ppm:+.0f} ppm, range in line"
        axes[0].fill_between(time[active], low, high, alpha=0.25, step="mid", label=label)
        axes[0].plot(time[active], samples, ".", markersize=1.5, label=f"{run.ppm:+.0f} ppm, line samples")
        offset = (run.sample_ffw[shown] - nominal) * pll.step_ppm(nominal)
        axes[1].plot(time, offset, label=f"{run.ppm:+.0f} ppm")
    axes[0].axhline(256, color="black", linewidth=0.8)
    for bound in (256 - QUARTER_WORDS, 256 + QUARTER_WORDS):
        axes[0].axhline(bound, color="red", linewidth=0.8, linestyle="--")
    axes[0].set_ylabel("occupancy (words)")
    axes[0].legend(loc="upper right", fontsize=8)
    axes[1].set_ylabel("FFW offset (ppm)")
    axes[1].set_xlabel("time after alignment (ms)")
    axes[1].legend(loc="upper right", fontsize=8)
    figure.tight_layout()
    figure.savefig(path, dpi=110)


def loop(arguments):
    ppm, frames, seed, sampling, level, spread, early = arguments
    return run_loop(ppm, frames, TrackConfig(enable=True), seed=seed, sampling=sampling, level=level, spread=spread,
                    lead_bytes=early)


def main():
    parser = argparse.ArgumentParser(description="closed-loop clock tracking runs")
    parser.add_argument("--frames", type=int, default=10)
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", default="runs/clock_tracking")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    groups = []
    for level, traffic, spread, early, _ in TRAFFIC:
        for ppm in (500, -500):
            seeds = range(arguments.seeds)
            groups.append((level, traffic, [(ppm, arguments.frames, seed, "active_line_start", level, spread, early)
                                            for seed in seeds]))
        if early:
            continue
        for ppm in (500, -500):
            groups.append((level, traffic, [(ppm, arguments.frames, 0, "hs_every_line", level, spread, early)]))
    tasks = [task for _, _, group in groups for task in group]
    with Pool(arguments.jobs) as pool:
        results = pool.map(loop, tasks)

    rows = []
    plotted = {}
    for level, traffic, group in groups:
        runs, results = results[:len(group)], results[len(group):]
        rows.append(table_row(level, traffic, runs))
        if runs[0].sampling == "active_line_start":
            plotted.setdefault((level.name, traffic), []).append(runs[0])
        print(rows[-1], flush=True)

    (out / "table.rst").write_text(rst_table(rows))
    for level, traffic, _, _, name in TRAFFIC:
        if name:
            plot(plotted[(level.name, traffic)], out / name)


if __name__ == "__main__":
    main()
