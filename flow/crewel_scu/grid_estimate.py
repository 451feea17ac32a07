#!/usr/bin/env python3
"""Static drop of the M8/M9 mesh of one rail, fed under its bumps."""

import argparse

import numpy as np

# MESH AND LOAD
parser = argparse.ArgumentParser()
parser.add_argument("--power-density", type=float, default=1.5, help="W/mm2")
parser.add_argument("--supply", type=float, default=0.7, help="V")
parser.add_argument("--bump-pitch", type=float, default=50.0, help="um, one rail")
parser.add_argument("--pad", type=float, default=16.0, help="um")
parser.add_argument("--sheet", type=float, default=0.4, help="ohm a square of M8 and M9")
parser.add_argument("--width", type=float, default=1.6, help="um, strap width")
parser.add_argument("--pitches", type=float, nargs="+", default=[5.4, 10.8, 21.6], help="um, one rail")
parser.add_argument("--step", type=float, default=0.5, help="um, solver grid")
arguments = parser.parse_args()

cells = int(round(arguments.bump_pitch / arguments.step))
current = arguments.power_density * 1e-6 / arguments.supply * arguments.step ** 2
half_pad = arguments.pad / 2
centre = arguments.bump_pitch / 2
axis = (np.arange(cells) + 0.5) * arguments.step
fed = (abs(axis[:, None] - centre) <= half_pad) & (abs(axis[None, :] - centre) <= half_pad)

# Each layer carries current along its own direction only; the straps of one rail are
# smeared into a sheet of resistance sheet * pitch / width.
for pitch in arguments.pitches:
    conductance = arguments.width / (arguments.sheet * pitch)
    voltage = np.zeros((cells, cells))
    for _ in range(20000):
        total = (np.roll(voltage, 1, 0) + np.roll(voltage, -1, 0)
                 + np.roll(voltage, 1, 1) + np.roll(voltage, -1, 1))
        updated = (total * conductance + current) / (4 * conductance)
        updated[fed] = 0.0
        change = np.max(abs(updated - voltage))
        voltage = updated
        if change < 1e-9:
            break
    drop = voltage.max()
    print(f"pitch {pitch:5.1f} um  width {arguments.width:.2f} um  "
          f"drop {drop * 1e3:6.2f} mV  {100 * drop / arguments.supply:5.2f} %")
