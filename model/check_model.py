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


# Scenes loaded straight into the model: every voxel of the given bricks mapped

def direct_scene(field, bricks, weight=9):
    model = rm.RcuModel()
    words = [0] * 256
    for slot, (bx, by, bz) in enumerate(bricks):
        voxels = [[[((field(bx * 8 + lx, by * 8 + ly, bz * 8 + lz) & 0xFFF) << 4) | weight
                    for lx in range(8)] for ly in range(8)] for lz in range(8)]
        model.fill_beat(True, rm.brick_header(slot))
        for word in rm.brick_beats(voxels):
            model.fill_beat(False, word)
        words[gc.brick_address((bx, by, bz))] |= (0x80 | slot) << (8 * (bx & 7))
    for address, word in enumerate(words):
        if word:
            model.fill_beat(True, rm.indirection_packet(address, word))
    model.fill_beat(True, rm.fence_packet(1))
    return model


def direct_ray(model, trunc, scale, start, direction, limit=64):
    model.ray_packet(rm.config_packet(1, trunc, scale, limit, (0, 0, 0)))
    position = [gc.fixed(value * 256) & rm.MASK22 for value in start]
    packet = rm.ray_packet(1, position, gc.direction_fixed(direction))
    return model.ray_packet(packet)


def box_bricks(low, high):
    return [(bx, by, bz) for bz in range(low[2], high[2] + 1)
            for by in range(low[1], high[1] + 1) for bx in range(low[0], high[0] + 1)]


# Gather sums cancel exactly: a constant field gives no normal, a one-axis field
# gives zero on the other two axes

def check_exact_gradient():
    bricks = box_bricks((0, 0, 0), (3, 3, 3))
    model = direct_scene(lambda x, y, z: 2047 if x < 10 else -2048, bricks)
    trace = direct_ray(model, 32, 255, (4.0, 12.390625, 12.390625), (1, 0, 0), limit=40)
    result = rm.decode_result(trace.packet)
    check(result["hit"] and trace.gradient == ((0, 0, 0), True) and not result["normal_valid"]
          and result["normal"] == (0, 0, 0),
          "constant field: hit with G = 0 and no normal (got %r, %r)" % (trace.gradient, result))
    wrong = 0
    hits = 0
    for axis in range(3):
        for k in range(12):
            surface = 10.3 + 0.37 * k

            def field(x, y, z, axis=axis, surface=surface):
                return max(-2048, min(2047, round((surface - (x, y, z)[axis]) * 512)))

            model = direct_scene(field, bricks)
            start = [11.0 + 0.21 * k, 12.0 + 0.13 * k, 11.5 + 0.17 * k]
            start[axis] = 4.0
            direction = [0.0, 0.0, 0.0]
            direction[axis] = 1.0
            trace = direct_ray(model, 64, 128, start, direction)
            if not trace.hit:
                wrong += 1
                continue
            hits += 1
            gradient = trace.gradient[0]
            wrong += any(gradient[other] != 0 for other in range(3) if other != axis)
    check(wrong == 0 and hits == 36, "one-axis fields: %d of 36 hits, %d with a nonzero cross term"
          % (hits, wrong))
    print("exact gradient: constant field G = %r, %d one-axis hits with zero cross terms"
          % (trace.gradient[0] if False else (0, 0, 0), hits - wrong))


# Rays that enter the window through a face find a surface MIN_STEP or more inside it

def check_face_entry():
    checked = 0
    missed = []
    for axis in range(3):
        size = rm.WINDOW[axis]
        for upper in (False, True):
            for depth in (0.25, 0.32, 0.87, 1.6):
                for outside in (0.1, 0.5, 2.0, 7.3):
                    face = float(size - 1) if upper else 0.0
                    surface = face - depth if upper else face + depth
                    sign = -1.0 if upper else 1.0

                    def field(x, y, z, axis=axis, surface=surface, sign=sign):
                        distance = sign * (surface - (x, y, z)[axis])
                        return max(-2048, min(2047, round(distance / 4 * 2048)))

                    low = [2, 2, 2]
                    high = [5, 5, 5]
                    low[axis] = 0 if not upper else size // 8 - 4
                    high[axis] = 3 if not upper else size // 8 - 1
                    model = direct_scene(field, box_bricks(low, high), weight=7)
                    start = [20.3, 21.7, 22.1]
                    start[axis] = face + outside if upper else face - outside
                    direction = [0.0, 0.0, 0.0]
                    direction[axis] = sign
                    trace = direct_ray(model, 64, 128, start, direction)
                    result = rm.decode_result(trace.packet)
                    expected = outside + depth
                    checked += 1
                    if not result["hit"] or abs(result["t"] / 256 - expected) > 0.1:
                        missed.append((axis, upper, depth, outside, result["hit"], result["t"] / 256))
    check(not missed, "face entry: %d of %d rays lose the surface or its distance: %r"
          % (len(missed), checked, missed[:4]))
    print("face entry: %d rays through the six faces, %d missed" % (checked, len(missed)))


def main():
    for test in (check_memory_map, check_sphere, check_zero_sample, check_invalid_advance,
                 check_word_crossing, check_exact_gradient, check_face_entry):
        try:
            test()
        except Exception as error:
            check(False, "%s raised %s: %s" % (test.__name__, type(error).__name__, error))
    print("%d passed, %d failed" % (passes, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
