#!/usr/bin/env python3
"""Plan spare-cell islands by coverage.

Reads a layout summary written by islands.tcl and prints the centres of new
islands, one 'channel X Y' or 'open X Y' line each, in database units.

The summary's lines:
  dbu N
  core X0 Y0 X1 Y1
  macro NAME X0 Y0 X1 Y1
  cell X Y        centre of a standard cell that needs a spare in reach
  filler X Y W    a filler or decap cell: origin and width
  island X Y      centre of an island already placed
  blocked X Y     a centre where an island found no room, with 4 um round it
  keepoff X0 Y0 X1 Y1  an area that no island's box may touch

Channels come first when --channels is given: a channel is the gap of at
least --channel-least-gap and at most --channel-gap between two macros that face each other over at least
--channel-length, and it gets one island in its outer half, the half away
from the core's centre, since its far end lies farthest from other rows.
The box must also hold --long-count runs of at least --long, one for each
of the widest spares. The open rows follow: the centre that reaches the most standard cells not
yet in reach is taken, again and again, until every cell is in reach. Only
centres whose box holds enough filler for an island are taken.
"""

import argparse
import math
import sys


def read_summary(path):
    layout = {"macros": [], "cells": [], "fillers": [], "islands": [], "blocked": [], "keepoff": []}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "dbu":
                    layout["dbu"] = int(fields[1])
                elif kind == "core":
                    layout["core"] = tuple(int(value) for value in fields[1:5])
                elif kind == "macro":
                    layout["macros"].append((fields[1],) + tuple(int(value) for value in fields[2:6]))
                elif kind == "cell":
                    layout["cells"].append((int(fields[1]), int(fields[2])))
                elif kind == "filler":
                    layout["fillers"].append(tuple(int(value) for value in fields[1:4]))
                elif kind == "island":
                    layout["islands"].append((int(fields[1]), int(fields[2])))
                elif kind == "blocked":
                    layout["blocked"].append((int(fields[1]), int(fields[2])))
                elif kind == "keepoff":
                    layout["keepoff"].append(tuple(int(value) for value in fields[1:5]))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                sys.exit(f"plan_islands: cannot read line {number} of {path}: {line.strip()}")
    for key in ("dbu", "core"):
        if key not in layout:
            sys.exit(f"plan_islands: {path} has no {key} line")
    if not layout["cells"]:
        sys.exit(f"plan_islands: {path} lists no standard cell")
    return layout


def channels_of(macros, core, gap_least, gap_limit, length_limit):
    """Gaps between facing macros, as (x0, y0, x1, y1, along) with along 'x' or 'y'."""
    found = []
    for i, first in enumerate(macros):
        for second in macros[i + 1:]:
            _, ax0, ay0, ax1, ay1 = first
            _, bx0, by0, bx1, by1 = second
            overlap_y = min(ay1, by1) - max(ay0, by0)
            overlap_x = min(ax1, bx1) - max(ax0, bx0)
            gap_x = max(bx0 - ax1, ax0 - bx1)
            gap_y = max(by0 - ay1, ay0 - by1)
            if gap_least <= gap_x <= gap_limit and overlap_y >= length_limit:
                x0, x1 = (ax1, bx0) if ax1 <= bx0 else (bx1, ax0)
                found.append((x0, max(ay0, by0), x1, min(ay1, by1), "y"))
            elif gap_least <= gap_y <= gap_limit and overlap_x >= length_limit:
                y0, y1 = (ay1, by0) if ay1 <= by0 else (by1, ay0)
                found.append((max(ax0, bx0), y0, min(ax1, bx1), y1, "x"))
    # Numbered from the south-west, so that the plan does not follow the
    # order of the macros in the database
    return sorted(set(found), key=lambda channel: (channel[1], channel[0]))


def outer_half_centre(channel, core):
    x0, y0, x1, y1, along = channel
    core_x = (core[0] + core[2]) / 2
    core_y = (core[1] + core[3]) / 2
    if along == "y":
        middle = (y0 + y1) / 2
        y = (middle + y1) / 2 if middle >= core_y else (y0 + middle) / 2
        return round((x0 + x1) / 2), round(y)
    middle = (x0 + x1) / 2
    x = (middle + x1) / 2 if middle >= core_x else (x0 + middle) / 2
    return round(x), round((y0 + y1) / 2)


class FillerMap:
    """Filler width in any box, by prefix sums over a grid of filler origins."""

    def __init__(self, fillers, core, step):
        self.x0, self.y0 = core[0], core[1]
        self.step = step
        self.columns = (core[2] - core[0]) // step + 2
        self.rows = (core[3] - core[1]) // step + 2
        grid = [[0] * (self.columns + 1) for _ in range(self.rows + 1)]
        for x, y, width in fillers:
            column = min(max((x + width // 2 - self.x0) // step, 0), self.columns - 1)
            row = min(max((y - self.y0) // step, 0), self.rows - 1)
            grid[row + 1][column + 1] += width
        for row in range(1, self.rows + 1):
            running = 0
            for column in range(1, self.columns + 1):
                running += grid[row][column]
                grid[row][column] = grid[row - 1][column] + running
        self.sums = grid

    def width_in(self, x0, y0, x1, y1):
        c0 = min(max((x0 - self.x0) // self.step, 0), self.columns)
        c1 = min(max((x1 - self.x0) // self.step + 1, 0), self.columns)
        r0 = min(max((y0 - self.y0) // self.step, 0), self.rows)
        r1 = min(max((y1 - self.y0) // self.step + 1, 0), self.rows)
        sums = self.sums
        return sums[r1][c1] - sums[r0][c1] - sums[r1][c0] + sums[r0][c0]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("summary")
    parser.add_argument("--reach", type=float, default=20.0, help="um from an island's centre")
    parser.add_argument("--margin", type=float, default=1.5, help="um kept off the reach while planning")
    parser.add_argument("--box", type=float, default=6.0, help="um across an island's box")
    parser.add_argument("--wide-box", type=float, default=8.0, help="um across a box where no --box has room")
    parser.add_argument("--beyond", type=int, default=10, help="most um past the reach for cells in full rows")
    parser.add_argument("--need", type=float, required=True, help="um of filler an island's box must hold")
    parser.add_argument("--long", type=float, default=0.0, help="um of the widest spare with its padding")
    parser.add_argument("--long-count", type=int, default=0, help="runs of --long an island's box must hold")
    parser.add_argument("--step", type=float, default=0.5, help="um between centres tried along a channel")
    parser.add_argument("--channels", action="store_true", help="one island in each channel first")
    parser.add_argument("--channel-least-gap", type=float, default=2.0, help="um; narrower gaps hold no rows")
    parser.add_argument("--channel-gap", type=float, default=12.0)
    parser.add_argument("--channel-length", type=float, default=20.0)
    parser.add_argument("--limit", type=int, default=200, help="most islands in one plan")
    arguments = parser.parse_args()

    layout = read_summary(arguments.summary)
    dbu = layout["dbu"]
    core = layout["core"]
    um = lambda value: round(value * dbu)
    reach = um(arguments.reach - arguments.margin)
    reach_squared = reach * reach
    half_box = um(arguments.box / 2)
    need = um(arguments.need)
    step = um(arguments.step)
    fill = FillerMap(layout["fillers"], core, um(0.5))
    # Runs long enough for the widest spare, one each
    long_runs = FillerMap([(x, y, 1) for x, y, width in layout["fillers"] if width >= um(arguments.long)], core, um(0.5))

    def fits(x, y, half=half_box):
        box = (x - half, y - half, x + half, y + half)
        return fill.width_in(*box) >= need and long_runs.width_in(*box) >= arguments.long_count

    # Cells in bins of the candidate step, for counting
    cells = layout["cells"]
    covered = [False] * len(cells)
    bin_size = um(2.0)
    bins = {}
    for index, (x, y) in enumerate(cells):
        bins.setdefault((x // bin_size, y // bin_size), []).append(index)

    def near(x, y, distance):
        reach_bins = distance // bin_size + 1
        bx, by = x // bin_size, y // bin_size
        for i in range(bx - reach_bins, bx + reach_bins + 1):
            for j in range(by - reach_bins, by + reach_bins + 1):
                for index in bins.get((i, j), ()):
                    cx, cy = cells[index]
                    if (cx - x) ** 2 + (cy - y) ** 2 <= distance * distance:
                        yield index

    def cover(x, y, distance):
        for index in near(x, y, distance):
            covered[index] = True

    # Existing islands count with their full reach
    full_reach = um(arguments.reach)
    centres = list(layout["islands"])
    for x, y in centres:
        cover(x, y, full_reach)

    plan = []
    if arguments.channels:
        for channel in channels_of(layout["macros"], core, um(arguments.channel_least_gap), um(arguments.channel_gap), um(arguments.channel_length)):
            x, y = outer_half_centre(channel, core)
            if not fits(x, y):
                # Slide along the channel's outer half to the nearest box
                # with room, at most a quarter of the channel away
                x0, y0, x1, y1, along = channel
                limit = ((y1 - y0) if along == "y" else (x1 - x0)) // 4
                for offset in range(step, limit + 1, step):
                    moved = [(x, y + offset), (x, y - offset)] if along == "y" else [(x + offset, y), (x - offset, y)]
                    found = [point for point in moved if fits(*point)]
                    if found:
                        x, y = found[0]
                        break
                else:
                    sys.exit(f"plan_islands: no room for an island in the outer half of the channel {channel[:4]}")
            plan.append(("channel", x, y, arguments.box))
            centres.append((x, y))
            cover(x, y, reach)

    # Open rows: the centre that reaches the most cells out of reach
    # Candidates stand at the middle of each bin, so that a disk of bins
    # counts the cells in reach; the exact distance decides what is covered.
    # Boxes of --box come first; a wider box of --wide-box is taken only for
    # cells that no such box can reach, where the rows are full.
    blocked_reach = um(4.0)

    def blocked(x, y, half=half_box):
        if any(x + half > x0 and x - half < x1 and y + half > y0 and y - half < y1
               for x0, y0, x1, y1 in layout["keepoff"]):
            return True
        # An island already there takes the box's filler too
        return any(abs(x - bx) <= blocked_reach and abs(y - by) <= blocked_reach
                   for bx, by in layout["blocked"] + layout["islands"])

    def candidates_of(half):
        found = []
        for i in range((core[0] + half) // bin_size, (core[2] - half) // bin_size + 1):
            for j in range((core[1] + half) // bin_size, (core[3] - half) // bin_size + 1):
                x, y = i * bin_size + bin_size // 2, j * bin_size + bin_size // 2
                if fits(x, y, half) and not blocked(x, y, half):
                    found.append((i, j))
        return found

    # Where even the wide boxes reach some cells no nearer than the reach,
    # the reach grows by a micron at a time for those cells alone, so that
    # each lies as near an island as the full rows allow; the spare check
    # reports them.
    narrow = candidates_of(half_box)
    wide = candidates_of(um(arguments.wide_box / 2))
    if not narrow and not wide:
        sys.exit("plan_islands: no box in the core holds enough filler for an island")
    pools = [(arguments.box, narrow, reach), (arguments.wide_box, wide, reach)]
    pools += [(arguments.wide_box, wide, reach + um(extra)) for extra in range(1, arguments.beyond + 1)]

    def kernel_of(distance):
        reach_bins = distance // bin_size + 1
        return [(di, dj) for di in range(-reach_bins, reach_bins + 1) for dj in range(-reach_bins, reach_bins + 1)
                if (di * bin_size) ** 2 + (dj * bin_size) ** 2 <= distance * distance]

    def centre(candidate):
        return candidate[0] * bin_size + bin_size // 2, candidate[1] * bin_size + bin_size // 2

    def nearest_candidate(candidates, index, distance):
        if not candidates:
            return None
        cx, cy = cells[index]
        x, y = min((centre(c) for c in candidates), key=lambda point: (point[0] - cx) ** 2 + (point[1] - cy) ** 2)
        return (x, y) if (x - cx) ** 2 + (y - cy) ** 2 <= distance * distance else None

    pool = 0
    kernel = kernel_of(reach)
    while not all(covered):
        box, candidates, distance = pools[pool]
        open_bins = {}
        for key, indexes in bins.items():
            count = sum(1 for index in indexes if not covered[index])
            if count:
                open_bins[key] = count
        best = None
        best_count = 0
        for candidate in candidates:
            i, j = candidate
            count = 0
            for di, dj in kernel:
                count += open_bins.get((i + di, j + dj), 0)
            if count > best_count:
                best, best_count = centre(candidate), count
        before = covered.count(False)
        if best is not None:
            cover(best[0], best[1], distance)
        if best is None or covered.count(False) == before:
            # The bins promised cells that the exact distance leaves out:
            # take the candidate nearest to the first cell out of reach
            index = covered.index(False)
            best = nearest_candidate(candidates, index, distance)
            if best is None:
                if pool + 1 < len(pools):
                    # Past the reach, a cell counts as served once any
                    # island lies within the pool's distance of it
                    pool += 1
                    kernel = kernel_of(pools[pool][2])
                    if pools[pool][2] > reach:
                        for x, y in centres:
                            cover(x, y, pools[pool][2])
                    continue
                # The cells that no box reaches within the last pool's
                # distance are left to the islands already placed
                cx, cy = cells[index]
                print(f"plan_islands: {covered.count(False)} cells lie beyond every box's reach, the first at "
                      f"({cx / dbu:.3f} {cy / dbu:.3f})", file=sys.stderr)
                break
            cover(best[0], best[1], distance)
        plan.append(("open" if distance == reach else "beyond", best[0], best[1], box))
        centres.append(best)
        if len(plan) > arguments.limit:
            sys.exit(f"plan_islands: more than {arguments.limit} islands planned, cells still out of reach")

    for kind, x, y, box in plan:
        print(kind, x, y, box)
    print(f"plan_islands: {len(plan)} islands planned for {len(cells)} cells", file=sys.stderr)


if __name__ == "__main__":
    main()
