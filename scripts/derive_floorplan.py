#!/usr/bin/env python3
import math
import re
import sys

ROW = 3.78                      # CoreSite height
SITE = 0.48                     # CoreSite width
TILE_MARGIN = (4.80, 7.56)      # tile core inset, x and y
TOP_MARGIN_X = 4.80             # top core inset on the west and east edges
HALO = 10.0
SRAM = (784.48, 118.78)         # RM_IHPSG13_1P_256x64_c2_bm_bist
VERTICAL_BAR = 300.0
CHANNEL = 110.0                 # cell-library pairs, SRAM edge to SRAM edge: 90 um free
MIN_MIDDLE = 2 * (SRAM[1] + 2 * HALO)   # room for the buffer arm's inner SRAMs between halos
TILE_UTIL = 0.62
TOP_UTIL = 0.56
SQUARE = 0.02                   # largest departure of width over height from 1
DIE_LIMIT = 7.0e6


def synth_area(level):
    text = open(f"build/{level}/floorplan.vars").read()
    return float(re.search(r"synth_area_um2 ([0-9.]+)", text).group(1))


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def plan(tile_width, middle, tile_core):
    inner_w = tile_width - 2 * TILE_MARGIN[0]
    tile_height = snap_up(tile_core / inner_w + 2 * TILE_MARGIN[1], ROW)
    bar = 2 * HALO + 4 * SRAM[1] + 2 * CHANNEL + middle
    die_w = 2 * (tile_width + TOP_MARGIN_X) + VERTICAL_BAR
    die_h = snap_up(2 * tile_height + bar, ROW)
    core = (die_w - 2 * TOP_MARGIN_X) * die_h
    blocked = 4 * (tile_width + HALO) * (tile_height + HALO) + 8 * (SRAM[0] + 2 * HALO) * (SRAM[1] + 2 * HALO)
    return {
        "tile_width": tile_width, "tile_height": tile_height, "middle": middle,
        "bar_height": bar, "die_width": die_w, "die_height": die_h,
        "die_area": die_w * die_h, "free_area": core - blocked,
        "tile_core": inner_w * (tile_height - 2 * TILE_MARGIN[1]),
    }


def main():
    tile_area = synth_area("ras_tile")
    top_area = synth_area("teruel_ras")
    tile_core = tile_area / TILE_UTIL
    free_needed = top_area / TOP_UTIL
    best = None
    middle = MIN_MIDDLE
    while best is None and middle < 1500:
        for steps in range(int(600 / SITE), int(2000 / SITE)):
            candidate = plan(steps * SITE, middle, tile_core)
            if abs(candidate["die_width"] / candidate["die_height"] - 1) > SQUARE:
                continue
            if candidate["free_area"] < free_needed:
                continue
            if best is None or candidate["die_area"] < best["die_area"]:
                best = candidate
        middle += 2 * ROW
    if best is None:
        sys.exit("derive_floorplan: no near-square plan found")
    print(f"tile synthesized area     {tile_area:12.1f} um2")
    print(f"tile core at {TILE_UTIL:.0%}         {tile_core:12.1f} um2")
    print(f"top synthesized area      {top_area:12.1f} um2 (standard cells)")
    print(f"top free area at {TOP_UTIL:.0%}     {free_needed:12.1f} um2")
    print()
    print(f"tile frame                {best['tile_width']:.2f} x {best['tile_height']:.2f} um, "
          f"core {best['tile_core']:.1f} um2, {100 * tile_area / best['tile_core']:.1f}%")
    print(f"cell-library arm's middle {best['middle']:.2f} um between its pairs, "
          f"channels {CHANNEL:.2f} um and {CHANNEL + SRAM[1] + 2 * HALO:.2f} um")
    print(f"horizontal bar            {best['bar_height']:.2f} um")
    print(f"die                       {best['die_width']:.2f} x {best['die_height']:.2f} um, "
          f"{best['die_area'] / 1e6:.3f} mm2 (limit {DIE_LIMIT / 1e6:.1f})")
    print(f"top free area             {best['free_area']:.1f} um2, {100 * top_area / best['free_area']:.1f}%")
    print()
    print("flow/ras_tile/setup.tcl:   set die_width %.2f; set die_height %.2f" % (best["tile_width"], best["tile_height"]))
    print("flow/teruel_ras/setup.tcl: middle %.2f (set by the floorplan stage)" % best["middle"])


if __name__ == "__main__":
    main()
