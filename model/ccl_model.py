"""Reference model of the region extractor, bit-exact at the partition and top ports."""

import numpy as np

PIXEL_READ_LATENCY_CYCLES = 3
PATCH_INTERVAL_CYCLES = 2560
TILE_INTERVAL_CYCLES = 2560
LABELS_PER_TILE_SUSTAINED = 64

PATCH_SIZE = 128
TILE_SIZE = 64
BLOCKS = 32
BEATS_PER_PATCH = 2048
MAX_LABEL = 255
MAX_DEFECTS = 64

DEFAULT_THR_HI = 24
DEFAULT_THR_LO = -24

NORTH, SOUTH, WEST, EAST = 0, 1, 2, 3

FLAG_CLUSTER = 1
FLAG_OVERFLOW = 2
FLAG_SHORT = 4
FLAG_LONG = 8


def next_label(label):
    return 1 if label == MAX_LABEL else label + 1


def foreground(pixels, thr_hi, thr_lo):
    values = np.asarray(pixels, dtype=np.int16)
    return (values > thr_hi) | (values < thr_lo)


class Feature:
    __slots__ = ("area", "sum_x", "sum_y", "xmin", "xmax", "ymin", "ymax", "sum_mag", "peak")

    def __init__(self):
        self.area = 0
        self.sum_x = 0
        self.sum_y = 0
        self.xmin = self.ymin = 1 << 30
        self.xmax = self.ymax = -1
        self.sum_mag = 0
        self.peak = 0

    def add_pixel(self, x, y, magnitude):
        self.area += 1
        self.sum_x += x
        self.sum_y += y
        self.xmin = min(self.xmin, x)
        self.xmax = max(self.xmax, x)
        self.ymin = min(self.ymin, y)
        self.ymax = max(self.ymax, y)
        self.sum_mag += magnitude
        self.peak = max(self.peak, magnitude)

    def fold(self, other, dx=0, dy=0):
        if other.area == 0:
            return
        self.area += other.area
        self.sum_x += other.sum_x + dx * other.area
        self.sum_y += other.sum_y + dy * other.area
        self.xmin = min(self.xmin, other.xmin + dx)
        self.xmax = max(self.xmax, other.xmax + dx)
        self.ymin = min(self.ymin, other.ymin + dy)
        self.ymax = max(self.ymax, other.ymax + dy)
        self.sum_mag += other.sum_mag
        self.peak = max(self.peak, other.peak)

    def as_tuple(self):
        return (self.area, self.sum_x, self.sum_y, self.xmin, self.xmax,
                self.ymin, self.ymax, self.sum_mag, self.peak)

    def pack_tile(self):
        return (self.area
                | self.sum_x << 13
                | self.sum_y << 31
                | self.xmin << 49
                | self.xmax << 55
                | self.ymin << 61
                | self.ymax << 67
                | self.sum_mag << 73
                | self.peak << 93)


def unpack_tile_feature(word):
    feature = Feature()
    feature.area = word & 0x1FFF
    feature.sum_x = word >> 13 & 0x3FFFF
    feature.sum_y = word >> 31 & 0x3FFFF
    feature.xmin = word >> 49 & 0x3F
    feature.xmax = word >> 55 & 0x3F
    feature.ymin = word >> 61 & 0x3F
    feature.ymax = word >> 67 & 0x3F
    feature.sum_mag = word >> 73 & 0xFFFFF
    feature.peak = word >> 93 & 0xFF
    return feature


def block_joins(a, b, c, d, above, left, col):
    """Join flags (upper-left, upper, upper-right, left) of block column col."""
    upper_left = upper = upper_right = False
    if above is not None:
        upper = (a or b) and (above[2 * col] or above[2 * col + 1])
        upper_left = col > 0 and a and above[2 * col - 1]
        upper_right = col < BLOCKS - 1 and b and above[2 * col + 2]
    joined_left = left is not None and (a or c) and (left[0] or left[1])
    return upper_left, upper, upper_right, joined_left


class TileResult:
    def __init__(self, first):
        self.first = first
        self.count = 0
        self.cluster = False
        self.merges = []
        self.edges = []
        self.labels = []
        self.features = {}
        self.block_labels = [[0] * BLOCKS for _ in range(BLOCKS)]

    def eq_beats(self):
        """(end, cluster, a, b) in port order."""
        beats = [(0, 0, a, b) for a, b in self.merges]
        beats.append((1, int(self.cluster), self.first, self.count))
        return beats

    def edge_beats(self):
        """(last, side, index, label, pix) in port order."""
        last = len(self.edges) - 1
        return [(int(n == last),) + entry for n, entry in enumerate(self.edges)]

    def flush_beats(self):
        """(last, label, record) in port order."""
        if not self.labels:
            return [(1, 0, 0)]
        last = len(self.labels) - 1
        return [(int(n == last), label, self.features[label].pack_tile())
                for n, label in enumerate(self.labels)]


def label_tile(tile, thr_hi, thr_lo, first):
    """Label one 64x64 tile whose allocator stands at label first."""
    tile = np.asarray(tile, dtype=np.int16)
    fg = foreground(tile, thr_hi, thr_lo).tolist()
    magnitude = np.abs(tile).tolist()
    result = TileResult(first)
    allocate = first
    above_labels = [0] * BLOCKS

    for r in range(BLOCKS):
        row_labels = [0] * BLOCKS
        top = fg[2 * r]
        bottom = fg[2 * r + 1]
        above = fg[2 * r - 1] if r > 0 else None

        for col in range(BLOCKS):
            a = top[2 * col]
            b = top[2 * col + 1]
            c = bottom[2 * col]
            d = bottom[2 * col + 1]
            label = 0

            if a or b or c or d:
                left = (top[2 * col - 1], bottom[2 * col - 1]) if col > 0 else None
                upper_left, upper, upper_right, joined_left = block_joins(a, b, c, d, above, left, col)
                joined = set()
                if upper_left:
                    joined.add(above_labels[col - 1])
                if upper:
                    joined.add(above_labels[col])
                if upper_right:
                    joined.add(above_labels[col + 1])
                if joined_left:
                    joined.add(row_labels[col - 1])
                joined = sorted(joined)

                # new component, or the last label once 255 are taken
                if not joined:
                    if result.count < MAX_LABEL:
                        label = allocate
                        allocate = next_label(allocate)
                        result.count += 1
                        result.labels.append(label)
                        result.features[label] = Feature()
                    else:
                        label = result.labels[-1]
                        result.cluster = True
                else:
                    label = joined[0]
                    for larger in joined[1:]:
                        result.merges.append((label, larger))

                    # line buffer and saved left/upper-left labels follow the merge at once
                    if len(joined) > 1:
                        for labels in (above_labels, row_labels):
                            for n in range(BLOCKS):
                                if labels[n] in joined:
                                    labels[n] = label

                feature = result.features[label]
                for dy, dx, on in ((0, 0, a), (0, 1, b), (1, 0, c), (1, 1, d)):
                    if on:
                        y = 2 * r + dy
                        x = 2 * col + dx
                        feature.add_pixel(x, y, magnitude[y][x])

            row_labels[col] = label
            result.block_labels[r][col] = label

            # edge entries, north, south, west, east
            if r == 0:
                result.edges.append((NORTH, col, label, int(a) | int(b) << 1))
            if r == BLOCKS - 1:
                result.edges.append((SOUTH, col, label, int(c) | int(d) << 1))
            if col == 0:
                result.edges.append((WEST, r, label, int(a) | int(c) << 1))
            if col == BLOCKS - 1:
                result.edges.append((EAST, r, label, int(b) | int(d) << 1))

        above_labels = row_labels

    return result


class Partition:
    """Allocator state of one tile_labeler, kept across tiles."""

    def __init__(self):
        self.next_label = 1
        self.outstanding = 0
        self.unreleased = []

    def run_tile(self, tile, thr_hi, thr_lo):
        result = label_tile(tile, thr_hi, thr_lo, self.next_label)
        for _ in range(result.count):
            self.next_label = next_label(self.next_label)
        self.outstanding += result.count
        self.unreleased.append(result.count)
        return result

    def release(self):
        self.outstanding -= self.unreleased.pop(0)


def tile_words(tile):
    """512 tile words, lowest column in the lowest byte."""
    values = np.asarray(tile, dtype=np.int16).astype(np.uint8).reshape(TILE_SIZE, 8, 8)
    words = []
    for row in range(TILE_SIZE):
        for group in range(8):
            word = 0
            for n in range(8):
                word |= int(values[row, group, n]) << (8 * n)
            words.append(word)
    return words


def patch_words(patch):
    """2,048 beats of a patch in raster order."""
    values = np.asarray(patch, dtype=np.int16).astype(np.uint8).reshape(BEATS_PER_PATCH, 8)
    weights = [1 << (8 * n) for n in range(8)]
    return [sum(int(v) * w for v, w in zip(beat, weights)) for beat in values]


def words_to_patch(words):
    data = np.zeros((BEATS_PER_PATCH, 8), dtype=np.int16)
    for beat, word in enumerate(words):
        for n in range(8):
            data[beat, n] = word >> (8 * n) & 0xFF
    data[data > 127] -= 256
    return data.reshape(PATCH_SIZE, PATCH_SIZE)


def split_tiles(patch):
    patch = np.asarray(patch, dtype=np.int16)
    return [patch[64 * (t // 2):64 * (t // 2) + 64, 64 * (t % 2):64 * (t % 2) + 64] for t in range(4)]


def frame_stream(beats):
    """Recover patches from (data, last) beats: (words, short, long) each."""
    patches = []
    words = []
    discarding = False
    for data, last in beats:
        if discarding:
            if last:
                discarding = False
            continue
        words.append(data)
        if last and len(words) < BEATS_PER_PATCH:
            words += [0] * (BEATS_PER_PATCH - len(words))
            patches.append((words, True, False))
            words = []
        elif len(words) == BEATS_PER_PATCH:
            patches.append((words, False, not last))
            discarding = not last
            words = []
    return patches


def seam_pairs(edges):
    """Global index pairs {tile, label} of pixels touching across the tile borders."""
    side = [[[None] * BLOCKS for _ in range(4)] for _ in range(4)]
    for t in range(4):
        for entry_side, index, label, pix in edges[t]:
            side[t][entry_side][index] = (label, pix)

    pairs = []

    def test(first_tile, first, second_tile, second, offset):
        label_a, pix_a = first
        label_b, pix_b = second
        if offset == 0:
            touch = pix_a and pix_b
        elif offset == 1:
            touch = pix_a & 2 and pix_b & 1
        else:
            touch = pix_a & 1 and pix_b & 2
        if touch:
            pairs.append((first_tile * 256 + label_a, second_tile * 256 + label_b))

    # vertical seams NW|NE, SW|SE and horizontal seams NW|SW, NE|SE
    for first_tile, first_side, second_tile, second_side in ((0, EAST, 1, WEST), (2, EAST, 3, WEST),
                                                            (0, SOUTH, 2, NORTH), (1, SOUTH, 3, NORTH)):
        for index in range(BLOCKS):
            for offset in (-1, 0, 1):
                other = index + offset
                if 0 <= other < BLOCKS:
                    test(first_tile, side[first_tile][first_side][index],
                         second_tile, side[second_tile][second_side][other], offset)

    # centre diagonals NW-SE and NE-SW
    nw_label, nw_pix = side[0][SOUTH][BLOCKS - 1]
    se_label, se_pix = side[3][NORTH][0]
    if nw_pix & 2 and se_pix & 1:
        pairs.append((0 * 256 + nw_label, 3 * 256 + se_label))
    ne_label, ne_pix = side[1][SOUTH][0]
    sw_label, sw_pix = side[2][NORTH][BLOCKS - 1]
    if ne_pix & 1 and sw_pix & 2:
        pairs.append((1 * 256 + ne_label, 2 * 256 + sw_label))
    return pairs


def encode_record(index, patch_number, feature):
    beat0 = (1 << 62 | index << 56 | patch_number << 40 | feature.sum_mag << 15 | feature.area)
    beat1 = feature.sum_y << 43 | feature.sum_x << 22 | feature.peak << 14
    beat2 = feature.ymax << 21 | feature.ymin << 14 | feature.xmax << 7 | feature.xmin
    return [beat0, beat1, beat2]


def encode_trailer(patch_number, flags, count, total_area):
    beat0 = 3 << 62 | patch_number << 40 | flags << 16 | count
    return [beat0, total_area, 0]


class PatchResult:
    def __init__(self, number, tiles, flags, records, defect_map, roots):
        self.number = number
        self.tiles = tiles
        self.flags = flags
        self.records = records
        self.defect_map = defect_map
        self.roots = roots

    def beats(self):
        """(last, data) output beats of the patch."""
        words = []
        for index, feature in enumerate(self.records):
            words += encode_record(index, self.number, feature)
        total = sum(feature.area for feature in self.records)
        words += encode_trailer(self.number, self.flags, len(self.records), total)
        return [(int(n == len(words) - 1), word) for n, word in enumerate(words)]


def reduce_patch(number, tiles, short=False, long=False):
    parent = {}

    def find(index):
        while parent[index] != index:
            index = parent[index]
        return index

    def union(first, second):
        root_a = find(first)
        root_b = find(second)
        if root_a < root_b:
            parent[root_b] = root_a
        elif root_b < root_a:
            parent[root_a] = root_b

    for t, result in enumerate(tiles):
        for label in result.labels:
            parent[t * 256 + label] = t * 256 + label
    for t, result in enumerate(tiles):
        for a, b in result.merges:
            union(t * 256 + a, t * 256 + b)
    for a, b in seam_pairs([result.edges for result in tiles]):
        union(a, b)

    roots = sorted(index for index in parent if parent[index] == index)
    cluster = any(result.cluster for result in tiles)
    overflow = len(roots) > MAX_DEFECTS and not cluster
    rank = {root: min(n, MAX_DEFECTS - 1) for n, root in enumerate(roots)}
    if cluster:
        defect = {index: 0 for index in parent}
    else:
        defect = {index: rank[find(index)] for index in parent}

    count = 1 if cluster else min(len(roots), MAX_DEFECTS)
    records = [Feature() for _ in range(count)]
    for t, result in enumerate(tiles):
        for label in result.labels:
            records[defect[t * 256 + label]].fold(result.features[label], 64 * (t % 2), 64 * (t // 2))

    defect_map = np.full((PATCH_SIZE, PATCH_SIZE), -1, dtype=np.int16)
    for t, result in enumerate(tiles):
        for r in range(BLOCKS):
            for col in range(BLOCKS):
                label = result.block_labels[r][col]
                if label:
                    y = 64 * (t // 2) + 2 * r
                    x = 64 * (t % 2) + 2 * col
                    defect_map[y:y + 2, x:x + 2] = defect[t * 256 + label]

    flags = (FLAG_CLUSTER * cluster | FLAG_OVERFLOW * overflow
             | FLAG_SHORT * short | FLAG_LONG * long)
    return PatchResult(number, tiles, flags, records, defect_map, roots)


class RegionExtractor:
    """Top level from core reset: four partitions and the patch counter."""

    def __init__(self):
        self.partitions = [Partition() for _ in range(4)]
        self.patch_number = 0

    def run_patch(self, patch, thr_hi=DEFAULT_THR_HI, thr_lo=DEFAULT_THR_LO, short=False, long=False):
        tiles = []
        for partition, tile in zip(self.partitions, split_tiles(patch)):
            tiles.append(partition.run_tile(tile, thr_hi, thr_lo))
        result = reduce_patch(self.patch_number, tiles, short, long)

        # background pixels of a block share its label, so clear them in the map
        fg = foreground(patch, thr_hi, thr_lo)
        result.defect_map[~fg] = -1

        for partition in self.partitions:
            partition.release()
        self.patch_number = (self.patch_number + 1) & 0xFFFF
        return result

    def run_stream(self, beats, thresholds):
        """beats: (data, last) input beats; thresholds: (thr_hi, thr_lo) per recovered patch."""
        results = []
        for (words, short, long), (thr_hi, thr_lo) in zip(frame_stream(beats), thresholds):
            results.append(self.run_patch(words_to_patch(words), thr_hi, thr_lo, short, long))
        return results
