# Antenna check cases

The GDS cases are not stored. `make_cases.py` builds them at run time from the kit's standard cells (`$PYTHON_EXE tests/cases/antenna/make_cases.py --out DIR`) and states the verdict each one must get.

The report files are outputs of `scripts/antenna_strict.py check` on those cases with KLayout 0.30.8, with the deck path in `<generator>` shortened by hand. Two of them were then cut by hand.

| File | Made from | Verdict |
|---|---|---|
| `passing.lyrdb` | report on `plate_diode_metal2` | pass |
| `standing.lyrdb` | report on `plate_standing`, 12 items at 209.98 | pass, standing |
| `over.lyrdb` | report on `plate_no_diode`, 12 items at 400.02 | fail |
| `missing_category.lyrdb` | `passing.lyrdb` with the Ant.i category deleted | fail |
| `unreadable.lyrdb` | `standing.lyrdb` cut off inside its first item | fail |
