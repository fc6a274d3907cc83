#!/usr/bin/env python3
# ============================================================================
# make_bad.py : marker databases for the DRC comparison's bad case
# ============================================================================
import pathlib
import sys

ITEM = """  <item>
   <category>{rule}</category>
   <cell>{cell}</cell>
   <values>
    <value>{shape}</value>
   </values>
  </item>
"""

PIN = "edge-pair: (314.009,34.2;314.009,34.2)/(314.009,34.2;314.009,34.2)"
CUT = "polygon: (12.05,3.1;12.05,3.29;12.24,3.29;12.24,3.1)"


def database(top, items):
    body = "".join(ITEM.format(rule=rule, cell=cell, shape=shape) for rule, cell, shape in items)
    return (f"<?xml version='1.0' encoding='utf-8'?>\n<report-database>\n <top-cell>{top}</top-cell>\n"
            f" <items>\n{body} </items>\n</report-database>\n")


folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

# Reference: the kit macros alone
(folder / "reference_full.lyrdb").write_text(database("macros_top", [
    ("metal1_pin_Offgrid", "RM_IHPSG13_1P_256x32_c2_bm_bist", PIN),
    ("M2.c1", "RM_IHPSG13_2P_ROWDEC6:r0", CUT),
]))

# Layout: the same markers in more variants, a marker moved within a kit
# cell, and one in the block's own wiring
(folder / "layout_full.lyrdb").write_text(database("cci_top", [
    ("metal1_pin_Offgrid", "RM_IHPSG13_1P_256x32_c2_bm_bist", PIN),
    ("M2.c1", "RM_IHPSG13_2P_ROWDEC6:r0", CUT),
    ("M2.c1", "RM_IHPSG13_2P_ROWDEC6:m0", CUT),
    ("M2.c1", "RM_IHPSG13_2P_ROWDEC6:r0", CUT.replace("12.05", "12.06")),
    ("M1.b", "cci_top", "edge-pair: (100,200;100,201)/(100.1,200;100.1,201)"),
]))

# Layout with the reference's markers alone
(folder / "good_full.lyrdb").write_text(database("cci_top", [
    ("metal1_pin_Offgrid", "RM_IHPSG13_1P_256x32_c2_bm_bist", PIN),
    ("M2.c1", "RM_IHPSG13_2P_ROWDEC6:m0", CUT),
]))
