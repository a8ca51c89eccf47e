#!/usr/bin/env python3
# ----------------------------------------------------------------
# gen_tables.py
# Writes the 8K carrier tables for RTL and model
# ----------------------------------------------------------------
"""Write rtl/fb_tables_pkg.sv and model/tables.py.

The values are those of the DVB-T2 standard (ETSI EN 302 755, Digital
Video Broadcasting; Frame structure channel coding and modulation for a
second generation digital terrestrial television broadcasting system) for
8K: the continual pilots (section on continual pilots), the reserved
carriers of data and P2 symbols (sections on tone reservation and on P2
pilots) and the frame-level PN sequence (section on the reference
sequence). They were transcribed from the DVB-T2 pilot generator of GNU
Radio's digital TV module (gr-dtv), which holds the continual pilot groups
in the 32K numbering and takes each index modulo 6,528 for 8K. The
transcription is held to its entry counts, sums and CRC-32 by
scripts/table_check.py.
"""

import sys
from pathlib import Path

K_EXT = 48
PN_CHIPS = 257

# ----------------------------------------------------------------
# Continual pilots, normal-mode numbering, by pattern code
# ----------------------------------------------------------------

# PP6 (code 5) has no 8K set in the standard.
CONTINUAL = {
    # PP1
    0: [
        116, 255, 285, 430, 518, 546, 601, 646, 744, 898, 1022, 1224, 1302, 1371, 1495,
        1636, 1662, 1893, 1910, 1995, 2261, 2322, 2551, 2583, 2649, 2833, 2925, 3192, 3309,
        3351, 3567, 3689, 3813, 4032, 4040, 4266, 4541, 5032, 5395, 5568, 5706, 5710, 5881,
        6103, 6418,
    ],
    # PP2
    1: [
        116, 318, 346, 390, 430, 474, 518, 601, 646, 708, 726, 898, 1022, 1092, 1369, 1416,
        1446, 1495, 1636, 1752, 1758, 1944, 2100, 2208, 2261, 2466, 2503, 2598, 2833, 2928,
        3144, 3625, 3792, 4040, 4181, 4410, 4800, 4987, 5322, 5454, 5640, 5710, 5881, 6018,
        6126, 6418,
    ],
    # PP3
    2: [
        116, 318, 342, 426, 430, 518, 582, 601, 646, 816, 898, 1022, 1495, 1636, 1758, 1764,
        1910, 2261, 2400, 2551, 2802, 2820, 2833, 2922, 3450, 3504, 3689, 3888, 4020, 4040,
        4422, 4541, 4752, 4884, 4932, 5032, 5154, 5250, 5292, 5334, 5710, 6103, 6418,
    ],
    # PP4
    3: [
        108, 116, 144, 264, 288, 346, 430, 518, 564, 601, 636, 646, 828, 898, 1022, 1092,
        1164, 1369, 1392, 1452, 1495, 1636, 2184, 2261, 2503, 2580, 2833, 3072, 3360, 3396,
        3625, 3912, 4032, 4040, 4181, 4320, 4452, 4932, 4987, 5220, 5676, 5688, 5710, 5881,
        6048, 6418,
    ],
    # PP5
    4: [
        108, 116, 228, 430, 518, 601, 646, 648, 804, 852, 898, 1022, 1495, 1636, 1644, 1680,
        1752, 1800, 1836, 1910, 2508, 2551, 2604, 2664, 2736, 2833, 3120, 3288, 3660, 3689,
        4040, 4080, 4248, 4512, 4541, 4644, 4836, 4932, 4968, 5032, 5472, 5710, 5940, 6103,
        6108, 6418,
    ],
    # PP7
    6: [
        116, 196, 264, 360, 430, 456, 480, 485, 518, 562, 601, 646, 898, 1008, 1022, 1296,
        1368, 1369, 1495, 1636, 1848, 2088, 2112, 2160, 2256, 2261, 2280, 2503, 2833, 3024,
        3655, 3936, 3960, 3984, 4040, 4181, 4416, 4444, 4608, 4776, 4987, 5016, 5136, 5208,
        5350, 5664, 5710, 5881, 6072, 6120, 6168, 6295, 6418,
    ],
    # PP8
    7: [
        116, 132, 180, 196, 346, 430, 518, 601, 646, 898, 1022, 1121, 1266, 1369, 1495,
        1636, 1910, 2261, 2490, 2551, 2704, 2712, 2833, 3283, 3372, 3438, 3556, 3689, 4040,
        4086, 4098, 4368, 4444, 4541, 4572, 4614, 4746, 4830, 4968, 5032, 5395, 5710, 5881,
        6022, 6103, 6295, 6418,
    ],
    5: [],
}

# added in extended mode, not moved by K_ext
CONTINUAL_EXTENDED = {
    0: [],
    1: [6820, 6847, 6869, 6898],
    2: [6820, 6869],
    3: [6820, 6869],
    4: [],
    5: [],
    6: [6820, 6833, 6869, 6887, 6898],
    7: [6820, 6833, 6869, 6887, 6898],
}

# ----------------------------------------------------------------
# Reserved carriers
# ----------------------------------------------------------------

# data symbols, moved by the symbol's shift
RESERVED_DATA = [
        111, 115, 123, 215, 229, 392, 613, 658, 831, 842, 997, 1503, 1626, 1916, 1924, 1961,
        2233, 2246, 2302, 2331, 2778, 2822, 2913, 2927, 2963, 2994, 3087, 3162, 3226, 3270,
        3503, 3585, 3711, 3738, 3874, 3902, 4013, 4017, 4186, 4253, 4292, 4339, 4412, 4453,
        4669, 4910, 5015, 5030, 5061, 5170, 5263, 5313, 5360, 5384, 5394, 5493, 5550, 5847,
        5901, 5999, 6020, 6165, 6174, 6227, 6245, 6314, 6316, 6327, 6503, 6507, 6545, 6565,
]

# P2 symbols, moved by K_ext in extended mode
RESERVED_P2 = [
        106, 109, 110, 112, 115, 118, 133, 142, 163, 184, 206, 247, 445, 461, 503, 565, 602,
        656, 766, 800, 922, 1094, 1108, 1199, 1258, 1726, 1793, 1939, 2128, 2714, 3185,
        3365, 3541, 3655, 3770, 3863, 4066, 4190, 4282, 4565, 4628, 4727, 4882, 4885, 5143,
        5192, 5210, 5257, 5261, 5459, 5651, 5809, 5830, 5986, 6020, 6076, 6253, 6269, 6410,
        6436, 6467, 6475, 6509, 6556, 6611, 6674, 6685, 6689, 6691, 6695, 6698, 6701,
]

# ----------------------------------------------------------------
# Frame-level PN sequence, most significant bit of each byte first
# ----------------------------------------------------------------

PN_HEX = (
    "4DC2AF7BD8C3C9A1E76C9A090AF1C3114F07FCA2808E9462E9AD7B712D6F4AC8"
    "A59BB069CC50BF1149927E6BB1C9FC8C18BB949B30CD09DDD749E704F57B41DE"
    "C7E7B176E12C5657432B51B0B812DF0E14887E24D80C97F09374AD76270E58FE"
    "1774B2781D8D3821E393F2EA0FFD4D24DE20C05D0BA1703D10E52D61E013D837"
    "AA62D007CC2FD76D23A3E125BDE8A9A7C02A98B70251C556F6341EBDECB801AA"
    "D5D9FB8CBEA80BB619096527A8C475B3D8DB28AF8543A00EC3480DFF1E2CDA9F"
    "985B523B879007AA5D0CE58D21B18631006617F6F769EB947F924EA5161EC2C0"
    "488B63ED7993BA8EF4E552FA32FC3F1BDB19923902BCBBE5DDABB824126E0845"
    "9CA6CFA0267E5294A98C632569791E60EF659AEE9518CDF08D87833690C1B791"
    "83ED127E53360CD86514859A28B5494F51AA4882419A25A2D01A5F47AA27301E"
    "79A5370CCB3E197F"
)


def pn_chips(count):
    chips = []
    for digit in PN_HEX[:(count + 3) // 4]:
        value = int(digit, 16)
        chips.extend((value >> shift) & 1 for shift in (3, 2, 1, 0))
    return chips[:count]


def reference_start(steps):
    state = 0x7FF
    for _ in range(steps):
        feedback = (state & 1) ^ ((state >> 2) & 1)
        state = (feedback << 10) | (state >> 1)
    return state


# ----------------------------------------------------------------
# Writers
# ----------------------------------------------------------------

def sv_array(name, values, width):
    lines = [f"  localparam logic [{width - 1}:0] {name} [0:{len(values) - 1}] = '{{"]
    for index in range(0, len(values), 8):
        chunk = ", ".join(f"{width}'d{value}" for value in values[index:index + 8])
        tail = "," if index + 8 < len(values) else ""
        lines.append(f"    {chunk}{tail}")
    lines.append("  };")
    return lines


def write_sv(path):
    flat = []
    first = []
    count_normal = []
    count_extended = []
    for code in range(8):
        first.append(len(flat))
        flat.extend(CONTINUAL[code] + CONTINUAL_EXTENDED[code])
        count_normal.append(len(CONTINUAL[code]))
        count_extended.append(len(CONTINUAL[code]) + len(CONTINUAL_EXTENDED[code]))
    reserved = RESERVED_DATA + RESERVED_P2
    pn = pn_chips(PN_CHIPS)
    bits = "".join(str(chip) for chip in reversed(pn))
    lines = [
        "// ----------------------------------------------------------------",
        "// fb_tables_pkg.sv",
        "// 8K carrier tables, generated by scripts/gen_tables.py",
        "// ----------------------------------------------------------------",
        "",
        "// Generated file: edit scripts/gen_tables.py and run make tables.",
        "",
        "package fb_tables_pkg;",
        "",
        f"  localparam int CP_TOTAL      = {len(flat)};",
        f"  localparam int RC_TOTAL      = {len(reserved)};",
        f"  localparam int RC_DATA_COUNT = {len(RESERVED_DATA)};",
        f"  localparam int RC_P2_COUNT   = {len(RESERVED_P2)};",
        f"  localparam int PN_LENGTH     = {len(pn)};",
        "",
        "  // continual pilots by pattern, normal-mode set then extended additions",
    ]
    lines += sv_array("CP_TABLE", flat, 13)
    lines += ["",
              "  // first entry and counts of each pattern's set",
              "  localparam logic [8:0] CP_FIRST [0:7] = '{" + ", ".join(f"9'd{v}" for v in first) + "};",
              "  localparam logic [6:0] CP_COUNT_NORMAL [0:7] = '{" + ", ".join(f"7'd{v}" for v in count_normal) + "};",
              "  localparam logic [6:0] CP_COUNT_EXTENDED [0:7] = '{" + ", ".join(f"7'd{v}" for v in count_extended) + "};",
              "",
              "  // reserved carriers of data symbols, then of P2 symbols"]
    lines += sv_array("RC_TABLE", reserved, 13)
    lines += ["",
              "  // reference generator state at carrier 0 of normal mode, w(K_ext)",
              f"  localparam logic [10:0] REFERENCE_NORMAL_START = 11'h{reference_start(K_EXT):03x};",
              "",
              "  // frame-level PN chip of symbol l is PN_BITS[l]",
              f"  localparam logic [PN_LENGTH-1:0] PN_BITS = {len(pn)}'b{bits};",
              "",
              "endpackage",
              ""]
    Path(path).write_text("\n".join(lines))


def write_py(path):
    lines = [
        "# ----------------------------------------------------------------",
        "# tables.py",
        "# 8K carrier tables, generated by scripts/gen_tables.py",
        "# ----------------------------------------------------------------",
        "",
        "# Generated file: edit scripts/gen_tables.py and run make tables.",
        "",
        f"K_EXT = {K_EXT}",
        "",
        "CONTINUAL = [",
    ]
    lines += [f"    {CONTINUAL[code]}," for code in range(8)]
    lines += ["]", "", "CONTINUAL_EXTENDED = ["]
    lines += [f"    {CONTINUAL_EXTENDED[code]}," for code in range(8)]
    lines += ["]", "",
              f"RESERVED_DATA = {RESERVED_DATA}", "",
              f"RESERVED_P2 = {RESERVED_P2}", "",
              f"PN = {pn_chips(PN_CHIPS)}", ""]
    Path(path).write_text("\n".join(lines))


def main():
    root = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent.parent
    write_sv(root / "rtl" / "fb_tables_pkg.sv")
    write_py(root / "model" / "tables.py")


if __name__ == "__main__":
    main()
