#!/usr/bin/env python3
"""Checks the reference model against analytic scenes; exits nonzero on a failure."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as gc
import rcu_model as rm

failures = []
passes = 0


def check(condition, text):
    global passes
    if condition:
        passes += 1
    else:
        failures.append(text)
        print("FAIL", text)


def angle(a, b):
    dot = sum(x * y for x, y in zip(a, b))
    norm = math.sqrt(sum(x * x for x in a)) * math.sqrt(sum(y * y for y in b))
    return math.degrees(math.acos(max(-1.0, min(1.0, dot / norm))))


def run(tile, rays, origin=(0, 0, 0), trunc=64, limit=64):
    """Load one tile, then trace rays given as (start, direction) in window
    coordinates. Returns the traces and the ray packets."""
    case = gc.Case("check", "")
    phase = case.phase()
    mapping = tile.assign(range(64))
    case.load_bricks(phase, tile, mapping)
    case.load_table(phase, mapping)
    phase.fence(1)
    phase.config(1, trunc=trunc, scale=128, limit=limit, origin=origin)
    for start, direction in rays:
        phase.ray(start, direction)
    packets = [line[1] for line in phase.ray_lines if line[1] >> 126 == 0]
    return gc.evaluate(case)[0].traces, packets, mapping


def fixed_ray(packet, origin):
    start = [rm.signed(packet >> (8 + 22 * a), 22) / 256 - origin[a] for a in range(3)]
    heading = [rm.signed(packet >> (74 + 16 * a), 16) / 16384 for a in range(3)]
    return start, heading


def sphere_hit(start, heading, center, radius):
    offset = [start[a] - center[a] for a in range(3)]
    b = sum(offset[a] * heading[a] for a in range(3))
    c = sum(o * o for o in offset) - radius * radius
    length2 = sum(h * h for h in heading)
    root = b * b - length2 * c
    if root < 0:
        return None
    return (-b - math.sqrt(root)) / length2


# Memory maps: every voxel reads back through the indirection table and banks

def check_memory_map():
    tile = gc.Tile(4.0)
    tile.add_near(gc.sphere((63.5, 40.0, 20.0), 4.0), (6, 3, 1), (9, 6, 3))
    traces, _, mapping = run(tile, [])
    model = rm.RcuModel()
    case = gc.Case("map", "")
    phase = case.phase()
    case.load_bricks(phase, tile, mapping)
    case.load_table(phase, mapping)
    for wait, first, data in phase.fill_lines:
        model.fill_beat(first, data)
    wrong = 0
    for (bx, by, bz), voxels in tile.bricks.items():
        for lz in range(8):
            for ly in range(8):
                for lx in range(8):
                    value = voxels[lz][ly][lx]
                    got = model.voxel(bx * 8 + lx, by * 8 + ly, bz * 8 + lz, set())
                    want = rm.signed(value >> 4, 12) if value & 15 else None
                    wrong += got != want
    check(wrong == 0, "memory map: %d voxels read back wrong" % wrong)


# Sphere: normal direction and refined distance

def check_sphere():
    center, radius = (63.5, 63.5, 31.5), 6.0
    tile = gc.Tile(4.0)
    tile.add_near(gc.sphere(center, radius), (5, 5, 1), (10, 10, 6))
    rays = []
    for k in range(24):
        theta = 2 * math.pi * k / 24
        phi = 0.3 * math.sin(3 * theta)
        toward = [math.cos(theta) * math.cos(phi), math.sin(theta) * math.cos(phi), math.sin(phi)]
        start = [center[a] + toward[a] * 18.0 for a in range(3)]
        aim = [center[a] + 0.25 * radius * math.sin(k) * (a == 2) for a in range(3)]
        rays.append((start, [aim[a] - start[a] for a in range(3)]))
    origin = (7, -9, 3)
    traces, packets, _ = run(tile, rays, origin=origin)
    worst_angle = 0.0
    worst_t = 0.0
    for trace, packet in zip(traces, packets):
        result = rm.decode_result(trace.packet)
        start, heading = fixed_ray(packet, origin)
        expected = sphere_hit(start, heading, center, radius)
        check(result["hit"] and result["normal_valid"] and expected is not None,
              "sphere ray %d hits with a valid normal" % trace.tag)
        if not result["hit"] or expected is None:
            continue
        t = result["t"] / 256
        point = [start[a] + heading[a] * t for a in range(3)]
        outward = [point[a] - center[a] for a in range(3)]
        worst_angle = max(worst_angle, angle(result["normal"], outward))
        worst_t = max(worst_t, abs(t - expected))
    check(worst_angle < 3.0, "sphere normals within 3 degrees (worst %.2f)" % worst_angle)
    check(worst_t < 0.1, "sphere distances within 0.1 voxel (worst %.3f)" % worst_t)
    print("sphere: worst normal error %.2f degrees, worst distance error %.3f voxel"
          % (worst_angle, worst_t))


# A sample of exactly zero still counts as positive and the next one hits

def check_zero_sample():
    tile = gc.Tile(4.0)
    tile.add_near(gc.plane(0, 12.0, -1), (0, 2, 1), (3, 2, 1))
    traces, _, _ = run(tile, [((9.0, 19.5, 11.5), (1.0, 0.0, 0.0))], origin=(5, -3, 2))
    trace = traces[0]
    result = rm.decode_result(trace.packet)
    values = [value for _, value in trace.steps]
    check(len(values) == 3 and values[:2] == [24576, 0] and values[2] < 0,
          "zero sample sequence %r" % values)
    check(result["hit"] == 1 and result["count"] == 3, "zero sample ray hits on sample 3")
    check(result["t"] == 768, "zero sample refines to t = 3.0 (got %d)" % result["t"])
    check(result["normal_valid"] and result["normal"] == (-16384, 0, 0),
          "zero sample normal is -x (got %r)" % (result["normal"],))


# Invalid sample followed by a valid one: the surface is not stepped over

def check_invalid_advance():
    tile = gc.Tile(4.0)
    tile.add_near(gc.plane(0, 11.3, -1), (0, 2, 1), (2, 2, 1))
    check((0, 2, 1) not in tile.bricks and (1, 2, 1) in tile.bricks, "brick 0 unmapped, brick 1 mapped")
    traces, _, _ = run(tile, [((7.5, 19.5, 11.5), (1.0, 0.0, 0.0))])
    trace = traces[0]
    result = rm.decode_result(trace.packet)
    check(trace.steps[0][1] is None and trace.steps[1][0][0] == 9, "first sample invalid, second at x = 9.75")
    check(result["hit"] == 1, "ray from x = 7.5 hits the surface at 11.3")
    t = result["t"] / 256
    check(abs(7.5 + t - 11.3) < 0.1, "hit at x = %.3f, surface at 11.3" % (7.5 + t))


# Gathers whose x-outer pair crosses an indirection word

def check_word_crossing():
    surface_normal = gc.unit((-0.9, 0.3, 0.25))

    def tilted(x, y, z):
        return sum(n * (p - c) for n, p, c in zip(surface_normal, (x, y, z), (63.4, 20.0, 20.0)))

    tile = gc.Tile(4.0)
    tile.add_near(tilted, (5, 1, 1), (10, 3, 3))
    rays = []
    for k in range(40):
        y = 17.0 + 0.15 * k
        rays.append(((52.0, y, 19.3 + 0.05 * (k % 7)), (1.0, 0.0, 0.0)))
    traces, _, _ = run(tile, rays)
    crossing = {}
    for trace in traces:
        if not trace.hit:
            continue
        x0 = trace.hit_cell[0][0]
        result = rm.decode_result(trace.packet)
        if x0 % 64 in (62, 63, 0):
            crossing.setdefault(x0, []).append(result)
    check(set(crossing) == {62, 63, 64}, "hits at x0 = 62, 63 and 64 (got %r)" % sorted(crossing))
    outward = surface_normal
    worst = 0.0
    for results in crossing.values():
        for result in results:
            check(result["normal_valid"], "normal valid across the word boundary")
            if result["normal_valid"]:
                worst = max(worst, angle(result["normal"], outward))
    check(worst < 3.0, "word-crossing normals within 3 degrees (worst %.2f)" % worst)
    print("word crossing: %d hits at x0 = 62..64, worst normal error %.2f degrees"
          % (sum(len(r) for r in crossing.values()), worst))


def main():
    for test in (check_memory_map, check_sphere, check_zero_sample, check_invalid_advance,
                 check_word_crossing):
        try:
            test()
        except Exception as error:
            check(False, "%s raised %s: %s" % (test.__name__, type(error).__name__, error))
    print("%d passed, %d failed" % (passes, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
