"""Bit-exact transaction-level reference model of the Dollarbird-RCU."""

import math

MIN_STEP = 64
DIAG = 448
TRUNC_MIN = 32
RAYS = 18
LOOP_CYCLES = 17

WINDOW = (128, 128, 64)
# last voxel coordinate of the window on each axis
WINDOW_LAST = tuple(size - 1 for size in WINDOW)

MASK16 = 0xFFFF
MASK20 = 0xFFFFF
MASK22 = 0x3FFFFF
MASK64 = (1 << 64) - 1

OP_CORNER = 4
OP_XOUTER = 5
OP_YOUTER = 6
OP_ZOUTER = 7


# Raised when a ray reads memory that was never written (or was forgotten
# after a reset), so no expected result can depend on such data.
class UnknownRead(Exception):
    pass


class RangeError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def check_signed(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise RangeError("%s = %d does not fit %d bits signed" % (what, value, bits))
    return value


# Packet encoders

def ray_packet(tag, origin, direction):
    packet = tag & 0xFF
    for axis in range(3):
        packet |= (origin[axis] & MASK22) << (8 + 22 * axis)
        packet |= (direction[axis] & MASK16) << (74 + 16 * axis)
    return packet


def config_packet(tile, trunc, scale, limit, origin):
    packet = 1 << 126
    packet |= (tile & 0xFF) | ((trunc & 0xFF) << 8) | ((scale & 0xFF) << 16)
    packet |= (limit & 0xFF) << 24
    for axis in range(3):
        packet |= (origin[axis] & MASK16) << (32 + 16 * axis)
    return packet


def brick_header(slot):
    return slot & 63


def indirection_packet(address, word):
    return (1 << 126) | ((address & 0xFF) << 64) | (word & MASK64)


def fence_packet(tile):
    return (2 << 126) | (tile & 0xFF)


def result_packet(tag, hit, normal_valid, count, t, normal):
    packet = (tag & 0xFF) | (int(hit) << 8) | (int(normal_valid) << 9)
    packet |= (count & 0xFF) << 16
    packet |= (t & MASK20) << 24
    for axis in range(3):
        packet |= (normal[axis] & MASK16) << (48 + 16 * axis)
    return packet


def decode_result(packet):
    return {
        "tag": packet & 0xFF,
        "hit": (packet >> 8) & 1,
        "normal_valid": (packet >> 9) & 1,
        "count": (packet >> 16) & 0xFF,
        "t": (packet >> 24) & MASK20,
        "normal": tuple(signed(packet >> (48 + 16 * axis), 16) for axis in range(3)),
    }


# Memory maps

def voxel_beat_lane(lx, ly, lz):
    beat = ((lz & 1) << 5) | ((ly & 1) << 4) | ((lx & 1) << 3) | ((lz >> 1) << 1) | (ly >> 2)
    lane = (((ly >> 1) & 1) << 2) | (lx >> 1)
    return beat, lane


def brick_beats(voxels):
    """Pack 512 voxels, indexed [lz][ly][lx], into the 64 data beats of a brick."""
    words = [0] * 64
    for lz in range(8):
        for ly in range(8):
            for lx in range(8):
                beat, lane = voxel_beat_lane(lx, ly, lz)
                words[beat] |= (voxels[lz][ly][lx] & MASK16) << (16 * lane)
    return words


def indirection_address(x, y, z):
    return ((z >> 3) << 5) | ((y >> 3) << 1) | ((x >> 6) & 1)


def indirection_lane(x):
    return (x >> 3) & 7


def voxel_key(slot, x, y, z):
    partition = (y & 1) | ((z & 1) << 1)
    address = ((slot & 31) << 3) | (((z >> 1) & 3) << 1) | ((y >> 2) & 1)
    return ("v", partition, x & 1, slot >> 5, address)


def voxel_lane(x, y):
    return (((y >> 1) & 1) << 2) | ((x >> 1) & 3)


def in_window(x, y, z):
    return 0 <= x < WINDOW[0] and 0 <= y < WINDOW[1] and 0 <= z < WINDOW[2]


class Config:
    def __init__(self, tile=0, trunc=64, scale=128, limit=64, origin=(0, 0, 0)):
        self.tile = tile
        self.trunc = max(trunc, TRUNC_MIN)
        self.scale = scale
        self.limit = limit if limit else 256
        self.origin = tuple(origin)

    @classmethod
    def from_packet(cls, packet):
        origin = tuple(signed(packet >> (32 + 16 * axis), 16) for axis in range(3))
        return cls(packet & 0xFF, (packet >> 8) & 0xFF, (packet >> 16) & 0xFF,
                   (packet >> 24) & 0xFF, origin)


class Trace:
    """What one ray did: its result packet, counts and the storage it read."""

    def __init__(self, tag):
        self.tag = tag
        self.packet = None
        self.hit = False
        self.samples = 0
        self.straddles = 0
        self.reads = set()
        self.hit_cell = None
        self.gradient = None
        self.steps = []


class RcuModel:
    def __init__(self):
        self.voxel_words = {}
        self.reset_core()
        self.guards = []
        self.lane_use = None
        self.changed = []

    # Resets

    def reset_core(self):
        self.config = Config()
        self.fence = 0
        self.indirection = [0] * 256
        self.reset_fill()

    def reset_fill(self):
        self.brick_slot = None
        self.brick_beat = 0

    def forget_voxel_words(self, keys):
        for key in keys:
            self.voxel_words.pop(key, None)

    def forget_indirection(self, addresses):
        for address in addresses:
            self.indirection[address] = None

    # Fill stream

    def fill_beat(self, first, data):
        """Apply one fill beat. Returns (storage keys written, fence tile or
        None) and leaves in changed the keys whose value the beat altered."""
        self.changed = []
        if first:
            self.brick_slot = None
            kind = data >> 126
            if kind == 0:
                self.brick_slot = data & 63
                self.brick_beat = 0
                return [], None
            if kind == 1:
                address = (data >> 64) & 0xFF
                self.changed = [("i", address)] if self.indirection[address] != data & MASK64 else []
                self.indirection[address] = data & MASK64
                return [("i", address)], None
            if kind == 2:
                self.fence = data & 0xFF
                return [], self.fence
            return [], None

        if self.brick_slot is None:
            return [], None

        beat = self.brick_beat
        slot = self.brick_slot
        key = ("v", beat >> 4, (beat >> 3) & 1, slot >> 5, ((slot & 31) << 3) | (beat & 7))
        if self.voxel_words.get(key) != data & ((1 << 128) - 1):
            self.changed = [key]
        self.voxel_words[key] = data & ((1 << 128) - 1)
        self.brick_beat += 1
        if self.brick_beat == 64:
            self.brick_slot = None
        return [key], None

    # Ray stream

    def ray_packet(self, packet):
        """Apply one ray-stream packet. Returns a Trace for a ray, else None."""
        kind = packet >> 126
        if kind == 1:
            self.config = Config.from_packet(packet)
            return None
        if kind == 0:
            return self.trace(packet)
        return None

    # Voxel access

    def voxel(self, x, y, z, reads):
        """SDF of a usable voxel, or None when it is not usable."""
        if not in_window(x, y, z):
            return None
        address = indirection_address(x, y, z)
        reads.add(("i", address))
        word = self.indirection[address]
        if word is None:
            raise UnknownRead("indirection word %d" % address)
        entry = (word >> (8 * indirection_lane(x))) & 0xFF
        if not entry & 0x80:
            return None
        key = voxel_key(entry & 63, x, y, z)
        reads.add(key)
        data = self.voxel_words.get(key)
        if data is None:
            raise UnknownRead("voxel word %r" % (key,))
        value = (data >> (16 * voxel_lane(x, y))) & MASK16
        if value & 15 == 0:
            return None
        return signed(value >> 4, 12)

    def voxel_use(self, x, y, z):
        """(partition, x-parity bank, lane, weight) of a mapped voxel inside
        the window, else None. Records no read."""
        if not in_window(x, y, z):
            return None
        word = self.indirection[indirection_address(x, y, z)]
        if word is None:
            return None
        entry = (word >> (8 * indirection_lane(x))) & 0xFF
        if not entry & 0x80:
            return None
        data = self.voxel_words.get(voxel_key(entry & 63, x, y, z))
        if data is None:
            return None
        weight = (data >> (16 * voxel_lane(x, y))) & 15
        return ((y & 1) | ((z & 1) << 1), x & 1, voxel_lane(x, y), weight)

    def note_use(self, voxels):
        # voxels that one sample or gather beat combines, for lane coverage
        if self.lane_use is not None:
            self.lane_use.append([self.voxel_use(*v) for v in voxels])

    def locate(self, position):
        cell = []
        fraction = []
        for axis in range(3):
            offset = signed(position[axis], 22) - (self.config.origin[axis] << 8)
            cell.append(offset >> 8)
            fraction.append(offset & 0xFF)
        return cell, fraction

    @staticmethod
    def outside(cell):
        """Whether a corner of the cell lies outside the window."""
        return any(not 0 <= c <= last - 1 for c, last in zip(cell, WINDOW_LAST))

    @staticmethod
    def outside_distance(cell, fraction):
        """Largest distance, over the axes, from the sample point to the cells
        whose corners all lie in the window, in 1/256 voxel."""
        distance = 0
        for c, f, last in zip(cell, fraction, WINDOW_LAST):
            r = (c << 8) + f
            if r < 0:
                distance = max(distance, -r)
            elif c >= last:
                distance = max(distance, r - (last << 8))
        return distance

    def sample(self, cell, fraction, reads):
        x0, y0, z0 = cell
        fx, fy, fz = fraction
        usable = True
        sx = {}
        self.note_use([(x0 + i, y0 + j, z0 + k) for i in (0, 1) for j in (0, 1) for k in (0, 1)])
        for k in (0, 1):
            for j in (0, 1):
                a = self.voxel(x0, y0 + j, z0 + k, reads)
                b = self.voxel(x0 + 1, y0 + j, z0 + k, reads)
                if a is None or b is None:
                    usable = False
                    continue
                sx[j, k] = check_signed(((a << 8) + fx * (b - a)) >> 4, 16, "sx")
        if not usable:
            return None
        sy = [check_signed(((sx[0, k] << 8) + fy * (sx[1, k] - sx[0, k])) >> 8, 16, "sy")
              for k in (0, 1)]
        return check_signed(((sy[0] << 8) + fz * (sy[1] - sy[0])) >> 8, 16, "S")

    # Gather and normal

    def gather(self, cell, fraction, reads):
        """Gradient sums (Gx, Gy, Gz) and whether all 32 voxels were usable."""
        x0, y0, z0 = cell
        fx, fy, fz = fraction
        total = [0, 0, 0]
        usable = True
        corners = []

        for partition in range(4):
            y_up = (y0 & 1) != (partition & 1)
            z_up = (z0 & 1) != (partition >> 1)
            y_corner = y0 + 1 if y_up else y0
            z_corner = z0 + 1 if z_up else z0
            y_outer = y0 - 1 if y_up else y0 + 2
            z_outer = z0 - 1 if z_up else z0 + 2
            wy = fy if y_up else 256 - fy
            wz = fz if z_up else 256 - fz
            # weight magnitudes of both rows, rounded before their sign is applied
            ey = ((wz * (256 - wy)) >> 8)
            ez = ((wy * (256 - wz)) >> 8)
            # sign of the rows: -1 for y0 and y0 - 1, +1 for y0 + 1 and y0 + 2
            sy_corner = 1 if y_up else -1
            sz_corner = 1 if z_up else -1
            sy_outer = -sy_corner
            sz_outer = -sz_corner
            wyz = (wy * wz) >> 8

            beats = (
                (OP_CORNER, x0, x0 + 1, y_corner, z_corner),
                (OP_XOUTER, x0 - 1, x0 + 2, y_corner, z_corner),
                (OP_YOUTER, x0, x0 + 1, y_outer, z_corner),
                (OP_ZOUTER, x0, x0 + 1, y_corner, z_outer),
            )
            for op, xl, xh, y, z in beats:
                corners += [(xl, y, z), (xh, y, z)]
                a = self.voxel(xl, y, z, reads)
                b = self.voxel(xh, y, z, reads)
                if a is None or b is None:
                    usable = False
                    continue
                s = ((a << 8) + fx * (b - a)) >> 4
                if op == OP_CORNER:
                    gc = ((b << 8) - fx * (a + b)) >> 4
                    part = ((wyz * gc) >> 8,
                            sy_corner * ((ey * s) >> 8),
                            sz_corner * ((ez * s) >> 8))
                elif op == OP_XOUTER:
                    go = ((a << 8) - fx * (a + b)) >> 4
                    part = (-((wyz * go) >> 8), 0, 0)
                elif op == OP_YOUTER:
                    part = (0, sy_outer * ((ey * s) >> 8), 0)
                else:
                    part = (0, 0, sz_outer * ((ez * s) >> 8))
                for axis in range(3):
                    total[axis] += check_signed(part[axis], 18, "partial sum")

        for axis in range(3):
            check_signed(total[axis], 22, "gradient sum")
        self.note_use(corners)
        return total, usable

    @staticmethod
    def normalize(gradient):
        magnitude = abs(gradient[0]) | abs(gradient[1]) | abs(gradient[2])
        top = magnitude.bit_length() - 1
        if top >= 14:
            unit = [g >> (top - 14) for g in gradient]
        else:
            unit = [g << (14 - top) for g in gradient]
        for u in unit:
            check_signed(u, 16, "u")
        square = unit[0] * unit[0] + unit[1] * unit[1] + unit[2] * unit[2]
        if square >= 1 << 32:
            raise RangeError("q does not fit 32 bits")
        root = math.isqrt(square)
        scale = (1 << 31) // root
        if scale >= 1 << 18:
            raise RangeError("k does not fit 18 bits")
        return [check_signed((u * scale) >> 17, 16, "normal") for u in unit]

    @staticmethod
    def refine(prev_s, prev_t, cur_s, cur_t):
        fraction = (prev_s << 10) // (prev_s - cur_s)
        return (prev_t + ((((cur_t - prev_t) & MASK20) * fraction) >> 10)) & MASK20

    # Ray marching

    def trace(self, packet):
        cfg = self.config
        trace = Trace(packet & 0xFF)
        position = [(packet >> (8 + 22 * axis)) & MASK22 for axis in range(3)]
        direction = [signed(packet >> (74 + 16 * axis), 16) for axis in range(3)]
        step_scale = cfg.trunc * cfg.scale
        t = 0
        count = 0
        prev_valid = False
        prev_s = 0
        prev_t = 0

        while True:
            cell, fraction = self.locate(position)
            s = self.sample(cell, fraction, trace.reads)
            count += 1
            trace.samples += 1
            if cell[0] & 7 == 7:
                trace.straddles += 1
            valid = s is not None
            trace.steps.append((tuple(cell), s))

            if valid and s < 0 and prev_valid and prev_s >= 0:
                gradient, usable = self.gather(cell, fraction, trace.reads)
                normal_valid = usable and any(gradient)
                normal = self.normalize(gradient) if normal_valid else [0, 0, 0]
                hit_t = self.refine(prev_s, prev_t, s, t)
                trace.hit = True
                trace.hit_cell = (tuple(cell), tuple(fraction))
                trace.gradient = (tuple(gradient), usable)
                trace.packet = result_packet(trace.tag, 1, normal_valid, count, hit_t, normal)
                return trace

            if valid and s >= 0:
                step = max((s * step_scale) >> 18, MIN_STEP)
            elif valid:
                step = MIN_STEP
            elif self.outside(cell):
                step = min(max(self.outside_distance(cell, fraction), MIN_STEP),
                           (cfg.trunc << 4) - DIAG)
            else:
                step = (cfg.trunc << 4) - DIAG

            if count == cfg.limit:
                trace.packet = result_packet(trace.tag, 0, 0, count, t, (0, 0, 0))
                return trace

            prev_valid = valid
            prev_s = s if valid else 0
            prev_t = t
            if t + step > MASK20:
                self.guards.append("t wraps")
            t = (t + step) & MASK20
            for axis in range(3):
                moved = signed(position[axis], 22) + ((step * direction[axis]) >> 14)
                if not -(1 << 21) <= moved < (1 << 21):
                    self.guards.append("position wraps")
                position[axis] = moved & MASK22
