#!/usr/bin/env python3
"""Cross-check of the reference model against a plain 8-connected flood fill."""

import argparse
import importlib.util
import os
import sys
from collections import deque

import numpy as np

MODEL_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ccl_model.py")


def four_connected_joins(a, b, c, d, above, left, col):
    upper = above is not None and bool((a and above[2 * col]) or (b and above[2 * col + 1]))
    joined_left = left is not None and bool((a and left[0]) or (c and left[1]))
    return False, upper, False, joined_left


def straight_seam_pairs(edges):
    """Pairs of entries at the same index only, as with the seam fault of the design review."""
    pairs = []
    for first_tile, first_side, second_tile, second_side in ((0, 3, 1, 2), (2, 3, 3, 2), (0, 1, 2, 0), (1, 1, 3, 0)):
        first = {index: (label, pix) for side, index, label, pix in edges[first_tile] if side == first_side}
        second = {index: (label, pix) for side, index, label, pix in edges[second_tile] if side == second_side}
        for index in range(32):
            if first[index][1] and second[index][1]:
                pairs.append((first_tile * 256 + first[index][0], second_tile * 256 + second[index][0]))
    return pairs


def load_model(broken):
    spec = importlib.util.spec_from_file_location("ccl_model_" + (broken or "copy"), MODEL_PATH)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    if broken == "four":
        module.block_joins = four_connected_joins
    elif broken == "seam":
        module.seam_pairs = straight_seam_pairs
    return module


# Flood fill and features

def flood_fill(fg):
    """8-connected components as lists of (y, x), in raster order of their first pixel."""
    height, width = fg.shape
    seen = np.zeros(fg.shape, dtype=bool)
    grid = fg.tolist()
    components = []
    for y0 in range(height):
        for x0 in range(width):
            if not grid[y0][x0] or seen[y0, x0]:
                continue
            seen[y0, x0] = True
            pixels = []
            queue = deque([(y0, x0)])
            while queue:
                y, x = queue.popleft()
                pixels.append((y, x))
                for ny in (y - 1, y, y + 1):
                    for nx in (x - 1, x, x + 1):
                        if 0 <= ny < height and 0 <= nx < width and grid[ny][nx] and not seen[ny, nx]:
                            seen[ny, nx] = True
                            queue.append((ny, nx))
            components.append(pixels)
    return components


def features(image, pixels):
    ys = np.array([p[0] for p in pixels])
    xs = np.array([p[1] for p in pixels])
    magnitude = np.abs(image[ys, xs].astype(int))
    return (len(pixels), int(xs.sum()), int(ys.sum()), int(xs.min()), int(xs.max()),
            int(ys.min()), int(ys.max()), int(magnitude.sum()), int(magnitude.max()))


def decode(beats):
    """Records and trailer of one patch from its (last, data) beats."""
    words = [data for _, data in beats]
    lasts = [last for last, _ in beats]
    assert len(words) % 3 == 0 and lasts[-1] == 1 and sum(lasts) == 1, "bad beat framing"
    records = []
    for n in range(0, len(words) - 3, 3):
        beat0, beat1, beat2 = words[n:n + 3]
        assert beat0 >> 62 == 1 and beat0 >> 37 & 7 == 0 and beat1 & 0x3FFF == 0 and beat2 >> 28 == 0
        records.append({
            "index": beat0 >> 56 & 0x3F,
            "patch": beat0 >> 40 & 0xFFFF,
            "feature": (beat0 & 0x7FFF, beat1 >> 22 & 0x1FFFFF, beat1 >> 43, beat2 & 0x7F, beat2 >> 7 & 0x7F,
                        beat2 >> 14 & 0x7F, beat2 >> 21 & 0x7F, beat0 >> 15 & 0x3FFFFF, beat1 >> 14 & 0xFF),
        })
    beat0, beat1, beat2 = words[-3:]
    assert beat0 >> 62 == 3 and beat2 == 0 and beat1 >> 15 == 0
    trailer = {"patch": beat0 >> 40 & 0xFFFF, "flags": beat0 >> 16 & 0xF, "count": beat0 & 0x7F,
               "total": beat1 & 0x7FFF}
    assert beat0 & 0xFF80 == 0 and beat0 >> 20 & 0xFFFFF == 0 and beat0 >> 56 & 0x3F == 0
    return records, trailer


# Checks

class Checker:
    def __init__(self, model):
        self.model = model
        self.errors = []
        self.patches = 0

    def fail(self, where, message):
        if len(self.errors) < 20:
            print("MISMATCH %s: %s" % (where, message))
        self.errors.append(where)

    def check_tile(self, where, tile, thr_hi, thr_lo, result):
        m = self.model
        fg = m.foreground(tile, thr_hi, thr_lo)

        # allocation range and flush order
        expected = []
        label = result.first
        for _ in range(result.count):
            expected.append(label)
            label = m.next_label(label)
        if result.labels != expected:
            self.fail(where, "labels not allocated in order from %d" % result.first)
        for a, b in result.merges:
            if not (a < b and a in result.features and b in result.features):
                self.fail(where, "bad merge pair (%d, %d)" % (a, b))
        if not result.cluster and len(result.merges) > max(0, result.count - 1):
            self.fail(where, "%d merges for %d labels" % (len(result.merges), result.count))
        flush = result.flush_beats()
        if sum(m.unpack_tile_feature(data).area for _, _, data in flush) != int(fg.sum()):
            self.fail(where, "flushed area differs from the foreground")
        if [last for last, _, _ in flush].count(1) != 1 or flush[-1][0] != 1:
            self.fail(where, "fl_last not on the last record only")

        # edge entries
        entries = []
        for r in range(32):
            for c in range(32):
                label = result.block_labels[r][c]
                block = fg[2 * r:2 * r + 2, 2 * c:2 * c + 2]
                if label == 0 and block.any() or label != 0 and not block.any():
                    self.fail(where, "block (%d, %d) label %d" % (r, c, label))
                if r == 0:
                    entries.append((0, c, label, int(block[0, 0]) | int(block[0, 1]) << 1))
                if r == 31:
                    entries.append((1, c, label, int(block[1, 0]) | int(block[1, 1]) << 1))
                if c == 0:
                    entries.append((2, r, label, int(block[0, 0]) | int(block[1, 0]) << 1))
                if c == 31:
                    entries.append((3, r, label, int(block[0, 1]) | int(block[1, 1]) << 1))
        if [beat[1:] for beat in result.edge_beats()] != entries:
            self.fail(where, "edge entries")
        if [beat[0] for beat in result.edge_beats()] != [0] * 127 + [1]:
            self.fail(where, "edge_last")

        # local merges give the tile's own components
        if result.cluster:
            return
        parent = {label: label for label in result.labels}

        def find(label):
            while parent[label] != label:
                label = parent[label]
            return label
        for a, b in result.merges:
            parent[max(find(a), find(b))] = min(find(a), find(b))
        for pixels in flood_fill(fg):
            sets = {find(result.block_labels[y // 2][x // 2]) for y, x in pixels}
            if len(sets) != 1:
                self.fail(where, "component at %s split over %d label sets" % (pixels[0], len(sets)))
        roots = {find(label) for label in result.labels}
        if len(roots) != len(flood_fill(fg)):
            self.fail(where, "%d label sets for %d components" % (len(roots), len(flood_fill(fg))))

    def check_patch(self, where, image, thr_hi, thr_lo, result, flags_expected=0):
        m = self.model
        self.patches += 1
        fg = m.foreground(image, thr_hi, thr_lo)
        tiles = m.split_tiles(image)
        for t in range(4):
            self.check_tile("%s tile %d" % (where, t), tiles[t], thr_hi, thr_lo, result.tiles[t])

        try:
            records, trailer = decode(result.beats())
        except AssertionError as error:
            self.fail(where, "record encoding %s" % error)
            return
        if trailer["patch"] != result.number or any(r["patch"] != result.number for r in records):
            self.fail(where, "patch number")
        if [r["index"] for r in records] != list(range(len(records))) or trailer["count"] != len(records):
            self.fail(where, "record indices or count")
        if trailer["total"] != sum(r["feature"][0] for r in records) or trailer["total"] != int(fg.sum()):
            self.fail(where, "total area %d, foreground %d" % (trailer["total"], int(fg.sum())))
        if trailer["flags"] & 0xC != flags_expected:
            self.fail(where, "framing flags %x" % trailer["flags"])

        components = flood_fill(fg)
        tile_components = max(len(flood_fill(fg[64 * (t // 2):64 * (t // 2) + 64, 64 * (t % 2):64 * (t % 2) + 64]))
                              for t in range(4))
        cluster = bool(trailer["flags"] & 1)
        if tile_components > 255 and not cluster:
            self.fail(where, "a tile has %d components but no cluster flag" % tile_components)

        if cluster:
            if trailer["flags"] & 2 or len(records) != 1:
                self.fail(where, "cluster patch with %d records" % len(records))
            elif components and records[0]["feature"] != features(image, [p for c in components for p in c]):
                self.fail(where, "cluster record is not the whole foreground")
            return

        overflow = len(components) > 64
        if bool(trailer["flags"] & 2) != overflow or len(records) != min(len(components), 64):
            self.fail(where, "%d components, %d records, flags %x" % (len(components), len(records), trailer["flags"]))
            return

        # every component carries one defect index, one component per index below 63
        owner = {}
        for pixels in components:
            indices = {int(result.defect_map[y, x]) for y, x in pixels}
            if len(indices) != 1:
                self.fail(where, "component at %s has defect indices %s" % (pixels[0], sorted(indices)))
                return
            index = indices.pop()
            owner.setdefault(index, []).append(pixels)
        if (result.defect_map >= 0).sum() != fg.sum():
            self.fail(where, "defect map covers background")
        for index, owned in owner.items():
            if len(owned) > 1 and not (overflow and index == 63):
                self.fail(where, "defect %d holds %d components" % (index, len(owned)))
                return
        for record in records:
            pixels = [p for c in owner.get(record["index"], []) for p in c]
            if not pixels or record["feature"] != features(image, pixels):
                self.fail(where, "record %d features %s" % (record["index"], record["feature"]))

        # root order, only where no tile range wraps
        if all(r.first + r.count - 1 <= 255 for r in result.tiles):
            keys = []
            for pixels in components:
                key = min((2 * (y // 64) + x // 64, (y % 64) // 2 * 32 + (x % 64) // 2) for y, x in pixels)
                keys.append((key, int(result.defect_map[pixels[0]])))
            order = [index for _, index in sorted(keys)]
            if order != sorted(order):
                self.fail(where, "defect indices out of root order")


# Patches

def random_patch(rng, kind):
    thr_hi, thr_lo = 24, -24
    image = rng.integers(-20, 21, (128, 128)).astype(np.int16)

    def put(y, x):
        if 0 <= y < 128 and 0 <= x < 128:
            image[y, x] = rng.choice([-1, 1]) * rng.integers(25, 128)

    if kind == "speckle":
        thr_hi = int(rng.integers(-5, 100))
        thr_lo = int(rng.integers(-100, 5))
        image = rng.integers(-128, 128, (128, 128)).astype(np.int16)
        image[rng.random((128, 128)) > rng.uniform(0.02, 0.6)] = 0
        if thr_hi < 0 or thr_lo > 0:
            thr_hi, thr_lo = max(thr_hi, 0), min(thr_lo, 0)
    elif kind == "blobs":
        for _ in range(rng.integers(1, 40)):
            cy, cx, radius = rng.integers(0, 128), rng.integers(0, 128), rng.integers(0, 8)
            for y in range(cy - radius, cy + radius + 1):
                for x in range(cx - radius, cx + radius + 1):
                    if (y - cy) ** 2 + (x - cx) ** 2 <= radius * radius * rng.uniform(0.4, 1.2):
                        put(y, x)
    elif kind == "lines":
        for _ in range(rng.integers(1, 30)):
            y, x = rng.integers(0, 128, 2)
            dy, dx = rng.integers(-1, 2, 2)
            for _ in range(rng.integers(2, 60)):
                put(y, x)
                y += dy
                x += dx
    elif kind == "seams":
        for _ in range(rng.integers(1, 12)):
            if rng.random() < 0.5:
                y, x = rng.integers(0, 128), 64 - rng.integers(1, 4)
            else:
                y, x = 64 - rng.integers(1, 4), rng.integers(0, 128)
            dy, dx = rng.choice([-1, 1]), rng.choice([-1, 1])
            for _ in range(6):
                put(y, x)
                y += dy
                x += dx
    elif kind == "combs":
        for _ in range(rng.integers(1, 6)):
            top, left = rng.integers(0, 120), rng.integers(0, 100)
            height, width = rng.integers(3, 40), rng.integers(4, 60)
            for x in range(left + rng.integers(0, 2), left + width, 2):
                for y in range(top, top + height):
                    put(y, x)
            for x in range(left, left + width):
                put(top + height, x)
    elif kind == "dots":
        for y in range(rng.integers(0, 2), 128, 3):
            for x in range(rng.integers(0, 2), 128, 3):
                if rng.random() < 0.3:
                    put(y, x)
    return image, thr_hi, thr_lo


def structured_patches():
    patches = []

    # one tile needing 1,024 labels
    image = np.zeros((128, 128), dtype=np.int16)
    image[64:128:2, 0:64:2] = 90
    patches.append(("cluster", image, 24, -24))

    # the three-label block
    image = np.zeros((128, 128), dtype=np.int16)
    for y, x in ((1, 2), (1, 4), (3, 1), (2, 2), (2, 3)):
        image[y, x] = 50
    patches.append(("r2", image, 24, -24))

    # diagonal scratches over both vertical seams
    image = np.zeros((128, 128), dtype=np.int16)
    for n, (y, x) in enumerate(((30, 62), (29, 62), (95, 62), (96, 62))):
        for k in range(4):
            image[y + k, x + k] = 60
            image[y + 10 + k, x + 3 - k] = -60
    patches.append(("seam diagonals", image, 24, -24))
    image = np.zeros((128, 128), dtype=np.int16)
    image[60:68, 60:68] = np.eye(8, dtype=np.int16) * 70
    patches.append(("centre NW-SE", image, 24, -24))
    image = np.zeros((128, 128), dtype=np.int16)
    image[60:68, 60:68] = np.fliplr(np.eye(8, dtype=np.int16)) * -70
    patches.append(("centre NE-SW", image, 24, -24))

    image = np.full((128, 128), -128, dtype=np.int16)
    patches.append(("full", image, 24, -24))
    patches.append(("empty", np.zeros((128, 128), dtype=np.int16), 24, -24))
    return patches


def check_framing(checker, rng):
    m = checker.model
    images = [random_patch(rng, "blobs")[0] for _ in range(5)]
    stream = []
    words = m.patch_words(images[0])
    stream += [(w, n == 2047) for n, w in enumerate(words)]
    words = m.patch_words(images[1])
    stream += [(w, n == 1500) for n, w in enumerate(words[:1501])]
    words = m.patch_words(images[2])
    stream += [(w, False) for w in words] + [(0x55AA55AA55AA55AA, n == 99) for n in range(100)]
    for image in images[3:]:
        words = m.patch_words(image)
        stream += [(w, n == 2047) for n, w in enumerate(words)]

    short = images[1].copy()
    short.reshape(-1)[1501 * 8:] = 0
    expected = [(images[0], 0), (short, 4), (images[2], 8), (images[3], 0), (images[4], 0)]
    results = m.RegionExtractor().run_stream(stream, [(24, -24)] * 5)
    if len(results) != 5:
        checker.fail("framing", "%d patches recovered" % len(results))
        return
    for n, ((image, flags), result) in enumerate(zip(expected, results)):
        checker.check_patch("framing patch %d" % n, image, 24, -24, result, flags)


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def signed(byte):
    return byte - 256 if byte & 0x80 else byte


def check_cases(checker, directory):
    """Run the model on every top case in directory and check it against the flood fill."""
    m = checker.model
    for name in sorted(f[:-len(".meta.hex")] for f in os.listdir(directory) if f.endswith(".meta.hex")):
        base = os.path.join(directory, name)
        words = read_hex(base + ".pix.hex")
        thresholds = [(signed(t & 0xFF), signed(t >> 8)) for t in read_hex(base + ".thr.hex")]
        expected = read_hex(base + ".rec.hex")
        meta = read_hex(base + ".meta.hex")

        beats = [(w & (1 << 64) - 1, w >> 64) for w in words]
        framed = m.frame_stream(beats)
        results = m.RegionExtractor().run_stream(beats, thresholds)
        output = [last << 64 | data for result in results for last, data in result.beats()]
        if output != expected or meta != [len(words), len(expected), len(framed)] or len(framed) != len(thresholds):
            checker.fail(name, "vector files disagree with the model")
        for n, ((patch, short, long), (thr_hi, thr_lo), result) in enumerate(zip(framed, thresholds, results)):
            checker.check_patch("%s patch %d" % (name, n), m.words_to_patch(patch), thr_hi, thr_lo, result,
                                4 * short | 8 * long)


def check_tile_cases(checker, directory):
    """Run the model on every partition case in directory and check each tile."""
    m = checker.model
    for name in sorted(f[:-len(".tmeta.hex")] for f in os.listdir(directory) if f.endswith(".tmeta.hex")):
        base = os.path.join(directory, name)
        words = read_hex(base + ".tpx.hex")
        thresholds = read_hex(base + ".tthr.hex")
        partition = m.Partition()
        eq, edge, flush = [], [], []
        for n, setting in enumerate(thresholds):
            tile = np.array([[(words[512 * n + 8 * row + col // 8] >> (8 * (col % 8))) & 0xFF
                              for col in range(64)] for row in range(64)], dtype=np.int16)
            tile[tile > 127] -= 256
            thr_hi, thr_lo = signed(setting & 0xFF), signed(setting >> 8)
            result = partition.run_tile(tile, thr_hi, thr_lo)
            partition.release()
            checker.check_tile("%s tile %d" % (name, n), tile, thr_hi, thr_lo, result)
            eq += [e << 19 | c << 18 | a << 8 | b for e, c, a, b in result.eq_beats()]
            edge += [l << 19 | s << 15 | i << 10 | lb << 2 | p for l, s, i, lb, p in result.edge_beats()]
            flush += [l << 139 | lb << 128 | d for l, lb, d in result.flush_beats()]
        if (eq != read_hex(base + ".teq.hex") or edge != read_hex(base + ".tedge.hex")
                or flush != read_hex(base + ".tfl.hex")
                or read_hex(base + ".tmeta.hex") != [len(thresholds), len(eq), len(edge), len(flush)]):
            checker.fail(name, "vector files disagree with the model")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patches", type=int, default=300, help="random patches")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", metavar="DIR", help="also check the top cases written into DIR")
    parser.add_argument("--broken", choices=["four", "seam"],
                        help="check a faulty copy of the model: 4-connected blocks, or seams paired row to row")
    args = parser.parse_args()

    model = load_model(args.broken)
    checker = Checker(model)
    rng = np.random.default_rng(args.seed)

    extractor = model.RegionExtractor()
    for name, image, thr_hi, thr_lo in structured_patches():
        result = extractor.run_patch(image, thr_hi, thr_lo)
        checker.check_patch(name, image, thr_hi, thr_lo, result)
        if name == "cluster" and not result.flags & 1:
            checker.fail(name, "no cluster flag")

    # allocators keep running across patches, so label ranges wrap
    kinds = ["speckle", "blobs", "lines", "seams", "combs", "dots"]
    for n in range(args.patches):
        kind = kinds[n % len(kinds)]
        image, thr_hi, thr_lo = random_patch(rng, kind)
        result = extractor.run_patch(image, thr_hi, thr_lo)
        checker.check_patch("patch %d (%s)" % (n, kind), image, thr_hi, thr_lo, result)

    check_framing(checker, rng)
    if args.cases:
        check_tile_cases(checker, args.cases)
        check_cases(checker, args.cases)

    print("%d patches checked, %d mismatches" % (checker.patches, len(checker.errors)))
    sys.exit(1 if checker.errors else 0)


if __name__ == "__main__":
    main()
