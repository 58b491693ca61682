# Test case generator

import argparse
import os
import sys
from collections import Counter

import numpy as np

from .config import (Config, config_beat, host_step, STRENGTH, GRADIENT_SHIFT, BREAKPOINT_BASE,
                     OFFSET_BASE, SLOPE_BASE, DETAIL_GAIN, IMAGE_WIDTH, IMAGE_HEIGHT, STEP_X, STEP_Y)
from .ltm_model import grid_beats, grid_luminance, pixel_beats, run_frames, setup, convergence
from .solver import GRID_WIDTH, GRID_HEIGHT

GENERATOR = "model/gen_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STOP = 2048


def to_q411(stops):
    return np.clip(np.rint(np.asarray(stops) * STOP), -32768, 32767).astype(np.int64)


# Luminance sources

def natural_grid(rng):
    v, u = np.mgrid[0:GRID_HEIGHT, 0:GRID_WIDTH]
    u = u / (GRID_WIDTH - 1)
    v = v / (GRID_HEIGHT - 1)
    stops = rng.uniform(-4.0, -1.0) + rng.uniform(-3, 3) * u + rng.uniform(-2, 2) * v
    stops += rng.uniform(0.5, 1.5) * np.sin(2 * np.pi * (rng.uniform(0.3, 1.2) * u + rng.uniform(0.2, 1.0) * v)
                                            + rng.uniform(0, 2 * np.pi))
    left, right = sorted(rng.integers(2, GRID_WIDTH - 2, 2))
    top, bottom = sorted(rng.integers(1, GRID_HEIGHT - 1, 2))
    stops[top:bottom + 1, left:right + 1] += rng.uniform(4.0, 7.0)
    centre_x, centre_y = rng.uniform(0.2, 0.8), rng.uniform(0.2, 0.8)
    radius = rng.uniform(0.1, 0.25)
    stops[(u - centre_x) ** 2 + (v - centre_y) ** 2 < radius ** 2] -= rng.uniform(2.0, 5.0)
    stops += rng.normal(0, 0.05, stops.shape)
    return to_q411(stops)


def natural_pixels(rng, grid, width, height, detail=0.3, noise=0.08):
    grid = grid / STOP
    x = np.clip((np.arange(width) + 0.5) * GRID_WIDTH / width - 0.5, 0, GRID_WIDTH - 1)
    y = np.clip((np.arange(height) + 0.5) * GRID_HEIGHT / height - 0.5, 0, GRID_HEIGHT - 1)
    x0 = np.minimum(x.astype(int), GRID_WIDTH - 2)
    y0 = np.minimum(y.astype(int), GRID_HEIGHT - 2)
    fx = (x - x0)[None, :]
    fy = (y - y0)[:, None]
    top = (1 - fx) * grid[np.ix_(y0, x0)] + fx * grid[np.ix_(y0, x0 + 1)]
    bottom = (1 - fx) * grid[np.ix_(y0 + 1, x0)] + fx * grid[np.ix_(y0 + 1, x0 + 1)]
    stops = (1 - fy) * top + fy * bottom
    yy, xx = np.mgrid[0:height, 0:width]
    stops += detail * np.sin(xx * rng.uniform(0.3, 0.9) + yy * rng.uniform(0.1, 0.5))
    stops += detail * np.sign(np.sin(xx * rng.uniform(0.05, 0.15) + rng.uniform(0, 6)))
    stops += rng.normal(0, noise, stops.shape)
    return to_q411(stops)


# Configuration packets

def table_beats(table):
    return [config_beat(i, int(value)) for i, value in enumerate(table)]


def curve_beats(breakpoints, offsets, slopes):
    beats = []
    for i in range(8):
        beats.append(config_beat(BREAKPOINT_BASE + i, int(breakpoints[i])))
        beats.append(config_beat(OFFSET_BASE + i, int(offsets[i])))
        beats.append(config_beat(SLOPE_BASE + i, int(slopes[i])))
    return beats


def size_beats(width, height):
    return [config_beat(IMAGE_WIDTH, width), config_beat(IMAGE_HEIGHT, height),
            config_beat(STEP_X, host_step(GRID_WIDTH, width)), config_beat(STEP_Y, host_step(GRID_HEIGHT, height))]


def monotone_table(peak, scale):
    return [int(round(peak / (1.0 + (i / scale) ** 2))) for i in range(64)]


def compression_curve(shadow_lift, slopes):
    breakpoints = [-12.0, -8.0, -6.0, -4.0, -2.0, 0.0, 2.0, 4.0]
    offsets = [-12.0 + shadow_lift]
    for i in range(7):
        offsets.append(offsets[-1] + slopes[i] * (breakpoints[i + 1] - breakpoints[i]))
    return (to_q411(breakpoints), to_q411(offsets),
            [int(round(slope * 16384)) for slope in slopes])


def frame(config, luminance):
    return [(1, beat) for beat in config] + grid_beats(luminance)


# Cases

def workload_case():
    rng = np.random.default_rng(1001)
    grids, frames, pixels = [], [], []
    settings = [(64, 4, 3.0), (96, 5, 2.5), (128, 4, 3.5), (80, 6, 2.0)]
    for index, (strength, shift, lift) in enumerate(settings):
        grid = natural_grid(rng)
        slopes = np.linspace(1.0, 0.3, 8) + rng.uniform(-0.05, 0.05, 8)
        config = table_beats(monotone_table(255, 6 + 2 * index))
        config += [config_beat(STRENGTH, strength), config_beat(GRADIENT_SHIFT, shift)]
        config += curve_beats(*compression_curve(lift, slopes))
        config += [config_beat(DETAIL_GAIN, 80)]
        if index == 0:
            config += size_beats(128, 64)
        grids.append(grid)
        frames.append(frame(config, grid))
        pixels.append((natural_pixels(rng, grid, 128, 64), index))
    return frames, pixels


def config_case():
    rng = np.random.default_rng(1002)
    frames, pixels = [], []
    sizes = [(96, 48), (64, 32), (160, 40)]
    grids = [natural_grid(rng) for _ in sizes]

    # Write table, strength, curve and size; add beats that must be ignored
    config = table_beats(monotone_table(200, 8))
    config += [config_beat(STRENGTH, 0x3A64, upper=0xFFFFFFFFFF), config_beat(0x42, 0x0007), config_beat(0x47, 0x1234)]
    config += curve_beats(*compression_curve(2.0, np.linspace(0.9, 0.4, 8)))
    config += [config_beat(0x65, 0x0010), config_beat(0xFF, 0xFFFF), config_beat(0x70, 0x0000, upper=0x12345678)]
    config += size_beats(*sizes[0])
    frames.append(frame(config, grids[0]))

    # Change shift, detail gain and size only
    config = [config_beat(GRADIENT_SHIFT, 0xFFF3), config_beat(DETAIL_GAIN, 0x5560)]
    config += size_beats(*sizes[1])
    frames.append(frame(config, grids[1]))

    # Change part of the table, strength, offsets, slopes, detail gain and size
    config = [config_beat(i, 255 - 3 * i) for i in range(0, 64, 3)]
    config += [config_beat(STRENGTH, 40)]
    offsets = to_q411(np.linspace(-6.0, 3.0, 8))
    config += [config_beat(OFFSET_BASE + i, int(offsets[i])) for i in range(8)]
    config += [config_beat(SLOPE_BASE + i, int(round((0.2 + 0.1 * i) * 16384))) for i in range(8)]
    config += [config_beat(DETAIL_GAIN, 32), config_beat(DETAIL_GAIN + 0x10, 99)]
    config += size_beats(*sizes[2])
    frames.append(frame(config, grids[2]))

    for index, (width, height) in enumerate(sizes):
        pixels.append((natural_pixels(rng, grids[index], width, height), index))
    return frames, pixels


def extremes_case():
    rng = np.random.default_rng(1003)
    frames, grids = [], []
    v, u = np.mgrid[0:GRID_HEIGHT, 0:GRID_WIDTH]

    # Maximum weights on blocks at both ends of the range; gain saturates high
    grid = np.where(((u // 5) + (v // 3)) % 2 == 0, 32767, -32768)
    grid[rng.random(grid.shape) < 0.1] = 0
    config = table_beats([255] * 64) + [config_beat(STRENGTH, 255)]
    config += curve_beats([-32768] * 8, [32767] * 8, [65535] * 8) + [config_beat(DETAIL_GAIN, 255)]
    frames.append(frame(config, grid))
    grids.append(grid)

    # All weights zero; gain saturates low
    grid = to_q411(8.0 + 6.0 * np.sin(u / 6.0) * np.cos(v / 5.0) + rng.normal(0, 0.5, u.shape))
    config = table_beats([0] * 64)
    config += curve_beats([0] * 8, [-32768] * 8, [0] * 8) + [config_beat(DETAIL_GAIN, 0)]
    frames.append(frame(config, grid))
    grids.append(grid)

    # Gradients on every table index
    steps = (u + 39 * v) % 64
    grid = np.cumsum(steps, axis=1) - 1200 + 7 * v * v
    config = table_beats([4 * i + 3 for i in range(64)]) + [config_beat(STRENGTH, 64), config_beat(GRADIENT_SHIFT, 0)]
    config += curve_beats(to_q411(np.linspace(-1.0, 1.0, 8)), to_q411(np.linspace(-1.0, 1.0, 8)),
                          [16384 + 4096 * i for i in range(8)])
    config += [config_beat(DETAIL_GAIN, 255)]
    frames.append(frame(config, grid))
    grids.append(grid)

    # Flat regions at both ends, where the rounded reciprocal lifts the update past the range
    grid = np.where(u < 20, 32767, -32768)
    grid[12:18, 8:32] = np.where(u[12:18, 8:32] < 20, -32768, 32767)
    config = table_beats([23] + [0] * 63) + [config_beat(STRENGTH, 64)]
    config += curve_beats([-32768, -16384, -4096, 0, 4096, 16384, 30000, 32767],
                          [32767, -32768, 20000, -20000, 32767, -32768, 0, 32767],
                          [65535, 0, 65535, 40000, 1, 65535, 0, 65535])
    config += [config_beat(DETAIL_GAIN, 64)]
    frames.append(frame(config, grid))
    grids.append(grid)

    # Large blocks at both ends with maximum weights, which four V-cycles
    # leave above the rounding floor, so the coarse levels reach the base;
    # a curve of slope 0.5 carries every base step into the gain
    grid = np.where(((u // 10) + (v // 8)) % 2 == 0, 32767, -32768)
    config = table_beats([255] * 64) + [config_beat(STRENGTH, 255), config_beat(GRADIENT_SHIFT, 10)]
    config += curve_beats(*compression_curve(2.0, [0.5] * 8)) + [config_beat(DETAIL_GAIN, 64)]
    frames.append(frame(config, grid))
    grids.append(grid)

    pixels = []
    for index, grid in enumerate(grids):
        image = natural_pixels(rng, grid, 64, 32, detail=2.0, noise=1.0)
        image[0, :8] = 32767
        image[1, :8] = -32768
        pixels.append((image, index))
    return frames, pixels


def single_size_case(seed, width, height):
    rng = np.random.default_rng(seed)
    grid = natural_grid(rng)
    config = table_beats(monotone_table(255, 8)) + [config_beat(STRENGTH, 96), config_beat(GRADIENT_SHIFT, 5)]
    config += curve_beats(*compression_curve(3.0, np.linspace(1.0, 0.35, 8)))
    config += [config_beat(DETAIL_GAIN, 80)] + size_beats(width, height)
    return [frame(config, grid)], [(natural_pixels(rng, grid, width, height), 0)]


def wide_case():
    frames, pixels = single_size_case(1004, 4096, 32)

    # At width 1486 one pixel of each line lands two 2^-16 node short
    # of node 39, next to the clamp; a step edge between nodes 38 and 39 with
    # zero weights carries any error there into the gain
    v, u = np.mgrid[0:GRID_HEIGHT, 0:GRID_WIDTH]
    grid = np.where(u < 39, -16384 + 256 * v, 16384 - 256 * v)
    config = table_beats([0] * 64)
    config += curve_beats(*compression_curve(2.0, [0.5] * 8)) + [config_beat(DETAIL_GAIN, 64)]
    config += size_beats(1486, 32)
    frames.append(frame(config, grid))
    pixels.append((np.zeros((32, 1486), dtype=np.int64), 1))
    return frames, pixels


def random_case():
    rng = np.random.default_rng(1006)
    frames, pixels = [], []
    for index in range(2):
        grid = rng.integers(-32768, 32768, (GRID_HEIGHT, GRID_WIDTH))
        config = table_beats(rng.integers(0, 256, 64))
        config += [config_beat(STRENGTH, int(rng.integers(0, 256))), config_beat(GRADIENT_SHIFT, int(rng.integers(0, 16)))]
        config += curve_beats(rng.integers(0, 65536, 8), rng.integers(0, 65536, 8), rng.integers(0, 65536, 8))
        config += [config_beat(DETAIL_GAIN, int(rng.integers(0, 256)))] + size_beats(80, 40)
        rng.shuffle(config)
        config = [beat | (int(rng.integers(0, 1 << 40)) << 24) for beat in config]
        frames.append(frame(config, grid))
        pixels.append((rng.integers(-32768, 32768, (40, 80)), index))
    return frames, pixels


def reset_case():
    rng = np.random.default_rng(1007)
    frames, pixels = [], []

    # Leave the table, strength, shift, slopes, size and steps at their reset values
    grid = natural_grid(rng)
    breakpoints, offsets, _ = compression_curve(2.5, np.linspace(1.0, 0.4, 8))
    config = [config_beat(BREAKPOINT_BASE + i, int(breakpoints[i])) for i in range(8)]
    config += [config_beat(OFFSET_BASE + i, int(offsets[i])) for i in range(8)]
    config += [config_beat(DETAIL_GAIN, 80)]
    frames.append(frame(config, grid))
    pixels.append((natural_pixels(rng, grid, 64, 32), 0))

    # Write every register
    grid = natural_grid(rng)
    config = table_beats(monotone_table(255, 7)) + [config_beat(STRENGTH, 96), config_beat(GRADIENT_SHIFT, 5)]
    config += curve_beats(*compression_curve(3.5, np.linspace(0.9, 0.3, 8)))
    config += [config_beat(DETAIL_GAIN, 48)] + size_beats(80, 40)
    frames.append(frame(config, grid))
    pixels.append((natural_pixels(rng, grid, 80, 40), 1))
    return frames, pixels


CASES = {
    "workload": workload_case,
    "config": config_case,
    "extremes": extremes_case,
    "size_wide": wide_case,
    "size_tall": lambda: single_size_case(1005, 64, 3072),
    "random": random_case,
    "reset": reset_case,
}


# Case files

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write(f"// generated by {GENERATOR}\n")
        handle.write("\n".join(lines))
        handle.write("\n")
    return os.path.getsize(path)


def write_case(folder, frames, pixels):
    os.makedirs(folder, exist_ok=True)
    stats = Counter()
    bases, gains = run_frames(frames, pixels, stats)
    pixel_lines = []
    pixel_counts = []
    for image, _ in pixels:
        beats = pixel_beats(image)
        pixel_counts.append(len(beats))
        pixel_lines.extend(f"{(tuser << 33) | (tlast << 32) | data:09x}" for tuser, tlast, data in beats)
    size = 0
    size += write_lines(os.path.join(folder, "grid.hex"),
                        [f"{(tuser << 64) | tdata:017x}" for one in frames for tuser, tdata in one])
    size += write_lines(os.path.join(folder, "pix.hex"), pixel_lines)
    size += write_lines(os.path.join(folder, "gain.hex"),
                        [f"{(tuser << 33) | (tlast << 32) | data:09x}" for tuser, tlast, data in gains])
    size += write_lines(os.path.join(folder, "base.hex"),
                        [f"{int(value) & 0xFFFF:04x}" for base in bases for value in base.reshape(-1)])
    words = [len(frames), len(pixels)] + [len(one) for one in frames]
    for count, (_, grid_index) in zip(pixel_counts, pixels):
        words += [count, grid_index]
    size += write_lines(os.path.join(folder, "case.hex"), [f"{word:08x}" for word in words])
    return size, stats, bases, gains


def write_convergence(path):
    frames, _ = workload_case()
    lines = [f"# generated by {GENERATOR}",
             "# level-0 residual of the workload frames after each V-cycle, in stops (Q4.11 / 2048)",
             "# frame  v_cycle  max_abs  rms"]
    config = Config()
    for index, one in enumerate(frames):
        for tuser, tdata in one:
            if tuser:
                config.write_beat(tdata)
        norms = convergence(setup(grid_luminance(one), config.setup))
        for cycle, (peak, rms) in enumerate(norms):
            lines.append(f"{index}  {cycle}  {peak:.6f}  {rms:.6f}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.gen_cases", description="Write the test cases.")
    parser.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases"), help="output folder")
    parser.add_argument("--convergence", default=os.path.join(ROOT, "model", "convergence.txt"))
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args(argv)

    total = 0
    for name, build in CASES.items():
        frames, pixels = build()
        size, stats, bases, gains = write_case(os.path.join(args.cases, name), frames, pixels)
        total += size
        if not args.quiet:
            sizes = " ".join(f"{image.shape[1]}x{image.shape[0]}" for image, _ in pixels)
            clipped = " ".join(f"{key}={value}" for key, value in sorted(stats.items()) if value)
            gain_values = [data >> (16 * i) & 0xFFFF for _, _, data in gains for i in range(2)]
            gain_values = [value - 0x10000 if value & 0x8000 else value for value in gain_values]
            print(f"gen_cases: {name:10s} {size:8d} bytes, {len(frames)} grid frames, "
                  f"{len(pixels)} pixel frames ({sizes}), {len(gains)} gain beats, "
                  f"gain {min(gain_values)}..{max(gain_values)}, clipped: {clipped or 'none'}", flush=True)
    lines = write_convergence(args.convergence)
    if not args.quiet:
        print(f"gen_cases: total {total} bytes")
        print(f"gen_cases: wrote {args.convergence}")
        print("\n".join(lines[3:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
