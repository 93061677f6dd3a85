# Lane diode cases

The cases are not stored. `make_case.py` writes each one at run time into the test's temporary folder (`$PYTHON_EXE tests/cases/lane_diodes/make_case.py --out DIR` and the options below). A case is a two-input lane with a DEF, a GDS, a new timing view and a base view. The GDS places the kit's own `sg13g2_buf_1` and `sg13g2_antennanp` cells, read from the kit GDS, so the probe points of `scripts/lane_diodes.py` are tried on real cell layout.

Each input (`clk` and `din[0]`) drives one buffer with a diode abutting it in the same row. The `din[0]` pair stands in a flipped (FS) row and the `clk` pair in an unflipped one. The base view is written in fF and the new one in pF.

| Options | Change | Verdict |
|---|---|---|
| none | diodes abut, joined on Metal2, rise 1.2 fF | pass |
| `--diode-x 20.16` | `diode_0` 8.16 um from its gate | fail on gap |
| `--no-diode` | no `diode_0` | fail on the missing diode |
| `--join metal4` | `din[0]` pair joined only through Metal4 | fail on join |
| `--join metal4 --pin-layer Metal4` | as above with the `din[0]` port on Metal4 | pass |
| `--join none` | `din[0]` pair not joined | fail on join |
| `--cap-rise 2.5` | `din[0]` 2.5 fF over the base | fail on capacitance |
| `--drop-pin din[0]` | `din[0]` left out of the new view | fail on capacitance |
