#!/usr/bin/env python3
"""Writes a GDS (path as the first argument) whose staging bank cell places the withdrawn 256x128 macro."""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
bank = layout.create_cell("rxe_staging_bank")
withdrawn = layout.create_cell("fakeram_256x128")
withdrawn.shapes(layout.layer(40, 0)).insert(db.DBox(0, 0, 1, 1))
bank.insert(db.DCellInstArray(withdrawn.cell_index(), db.DTrans()))
layout.write(sys.argv[1])
