#!/usr/bin/env python3
# ============================================================================
# make_bad.py : small routed DEFs for the GDS merge check
# ============================================================================
import os
import sys

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN merge_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 760000 200000 ) ;
VIAS 1 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2
      + CUTSPACING 220 220 + ENCLOSURE 50 125 5 50 + ROWCOL 1 5 ;
END VIAS
COMPONENTS 3 ;
    - u_buffer sg13g2_buf_1 + PLACED ( 20160 11340 ) N ;
    - u_inverter sg13g2_inv_1 + PLACED ( 40320 11340 ) N ;
    - u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 30000 50000 ) N ;
END COMPONENTS
PINS 1 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 20640 100 ) N ;
END PINS
"""

# The broken copy names a generated Via2 that its VIAS section lacks.
NETS = """NETS 2 ;
    - data_in ( PIN data_in ) ( u_buffer A ) + USE SIGNAL
      + ROUTED Metal2 ( 20640 100 ) ( * 13060 )
      NEW Metal1 ( 20640 13060 ) Via1_YY ;
    - buffered ( u_buffer X ) ( u_inverter A ) + USE SIGNAL
      + ROUTED Metal2 ( 22560 12700 ) ( * 16000 )
      NEW Metal3 ( 22560 16000 ) ( 40800 * )
      NEW Metal2 ( 40800 13060 ) ( * 16000 )
      NEW Metal1 ( 22560 12700 ) Via1_XY
      NEW Metal2 ( 22560 16000 ) {via2}
      NEW Metal2 ( 40800 16000 ) {via2}
      NEW Metal1 ( 40800 13060 ) Via1_YY ;
END NETS
"""

SPECIAL = """SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 15000 11340 ) ( 60000 11340 )
      NEW Metal2 0 + SHAPE STRIPE ( 30000 11340 ) via1_2_2200_440_1_5_410_410 ;
END SPECIALNETS
"""


def write(path, via2):
    with open(path, "w") as design:
        design.write(HEADER)
        design.write(SPECIAL)
        design.write(NETS.replace("{via2}", via2))
        design.write("END DESIGN\n")


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "good.def"), "Via2_YX")
    write(os.path.join(folder, "bad_via.def"), "via2_3_2200_440_1_5_410_410")


if __name__ == "__main__":
    main()
