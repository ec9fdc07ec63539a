#!/usr/bin/env python3
# ============================================================================
# cut_estimate.py  Plan estimate of the top's north-south wiring by class
# ============================================================================
# Writes the tables of the plan's section 8.7 (make cut-estimate). Each
# floorplan candidate is given by its outline figures below. A net is drawn
# as its north-south trunk between the heights that it must reach, so the
# figures are lower bounds of the wiring that the global route will draw;
# the crossbar_cuts and congestion reports of make groute-top measure it.
#
# Assumptions, each stated in the plan:
#  * every tier's arbiters, address and write selects and read selects stand
#    in the tier's band, which runs from the die edge or the middle of a tier
#    gap to the middle of the next gap, and reach the spine's west edge;
#  * north-south trunks between bands and partitions run in the spine;
#  * a line's word passes from band to band and one trunk per line spans
#    the partition's rd_data pins (where the line register stands) and the
#    nearest point of each band;
#  * the claim logic stands at the die's mid-height;
#  * the packet decoders stand at the height of their input pins.

import sys

# ----------------------------------------------------------------------------
# Partition pins: height above the partition's lower edge (um), bit count
# ----------------------------------------------------------------------------
# Mean heights of the pin groups in the abstract of the 1,268.16 x 498.96 um
# partition (run record 015).
PARTITION_HEIGHT = 498.96
PINS = {
    "beat":    (480.0, 22),    # beat_*, credit, backlog
    "claim":   (437.9, 43),    # claim_valid, claim_mask, release_valid, claim_grant
    "request": (387.0, 30),    # acc_valid, acc_bank
    "address": (342.7, 40),    # acc_addr
    "write":   (287.7, 48),    # wr_data
    "grant":   (254.5, 5),     # acc_grant
    "read":    (136.7, 96),    # rd_data, two line words
    "valid":   (245.3, 4),     # rd_valid
}

CLASSES = ["read path", "addresses and write", "allocator", "decoders and ports", "other"]

# ----------------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------------
# Tier and partition heights (um) of the outline 2,654.40 x 2,071.44 um with
# 1,268.16 x 498.96 um partitions. The spine's and pin channels' room is the
# north-south track length at the route stage's shares, scaled from the
# congestion report of run record 015's tier_selects_goal layout (spine
# 313.7 um: 212,269 gcell tracks of 7.2 um; pin channels 59.78 um: 107,867).
TIERS = [(1466.64, 2063.12), (740.88, 1337.36), (15.12, 611.60)]
STRIPES = [1557.36, 1043.28, 529.20, 15.12]
DIE_HEIGHT = 2071.44
SPINE_ROOM_PER_UM = 212269 * 7.2e-6 / 313.70      # m of track per um of width
CHANNEL_ROOM_PER_UM = 107867 * 7.2e-6 / (9 * 59.78)

CANDIDATES = {
    "A": {"title": "spine 313.7 um, pin channels 59.78 um, partitions R0",
          "spine": 313.70, "channel": 59.78, "flip": [False, False, False, False]},
    "A-MX": {"title": "as A, u_stripe1 and u_stripe3 mirrored (MX)",
             "spine": 313.70, "channel": 59.78, "flip": [False, True, False, True]},
    "A-50": {"title": "spine 334.5 um, pin channels 50.18 um, partitions R0",
             "spine": 334.50, "channel": 50.18, "flip": [False, False, False, False]},
    "B": {"title": "spine 253.2 um, pin channels 79.94 um, partitions R0",
          "spine": 253.22, "channel": 79.94, "flip": [False, False, False, False]},
}

# Input pins of the stripes sit in the tier gaps, stripes 0 and 1 in the
# northern one.
INPUT_PIN_Y = [1431.0, 1371.0, 706.0, 646.0]
INPUT_BITS = 20


def bands():
    """Tier bands: split at the middle of each tier gap."""
    gaps = [(TIERS[i + 1][1] + TIERS[i][0]) / 2 for i in range(len(TIERS) - 1)]
    edges = [DIE_HEIGHT] + gaps + [0.0]
    return [(edges[i + 1], edges[i]) for i in range(len(TIERS))]


def pin_y(candidate, stripe, group):
    offset = PINS[group][0]
    if candidate["flip"][stripe]:
        offset = PARTITION_HEIGHT - offset
    return STRIPES[stripe] + offset


def clamp(y, low, high):
    return min(max(y, low), high)


def estimate(candidate, cut_y):
    """North-south metres in the spine and nets across cut_y, by class."""
    length = {name: 0.0 for name in CLASSES}
    across = {name: 0 for name in CLASSES}
    band = bands()
    south_top = band[-1][1]
    north_bottom = band[0][0]

    def add(name, low, high, bits):
        length[name] += (high - low) * bits * 1e-6
        if low < cut_y < high:
            across[name] += bits

    for s in range(len(STRIPES)):
        # Read words: the stripe's two line words pass from band to band
        # toward the stripe, each tier adding its word by an OR in its own
        # band, so one trunk spans the farthest band and the line register;
        # the tiers' captured flags go to the channel valid registers
        y = pin_y(candidate, s, "read")
        nears = [clamp(y, low, high) for low, high in band]
        add("read path", min(nears + [y]), max(nears + [y]), PINS["read"][1])
        for low, high in band:
            yv = pin_y(candidate, s, "valid")
            near = clamp(yv, low, high)
            add("read path", min(yv, near), max(yv, near), PINS["valid"][1])

        # Request bus: every channel's valid, bank and address reach all
        # three bands, so the trunk spans the band gap at least
        for group, name in (("request", "allocator"), ("address", "addresses and write")):
            y = pin_y(candidate, s, group)
            add(name, min(y, south_top), max(y, north_bottom), PINS[group][1])

        # Grants: one OR per channel beside the partition, one wire from
        # each tier
        y = pin_y(candidate, s, "grant")
        for low, high in band:
            near = clamp(y, low, high)
            add("allocator", min(y, near), max(y, near), PINS["grant"][1])

        # Claims at mid-height
        y = pin_y(candidate, s, "claim")
        middle = DIE_HEIGHT / 2
        add("allocator", min(y, middle), max(y, middle), PINS["claim"][1])

        # Decoders at their input pins' height
        y = pin_y(candidate, s, "beat")
        add("decoders and ports", min(y, INPUT_PIN_Y[s]), max(y, INPUT_PIN_Y[s]), INPUT_BITS)

    # Write lines: the select of a stripe pair stands between the pair's
    # write pins, and the line reaches all three bands
    for pair in range(2):
        ys = [pin_y(candidate, 2 * pair + k, "write") for k in range(2)]
        add("addresses and write", min(ys), max(ys), PINS["write"][1])
        y = sum(ys) / 2
        add("addresses and write", min(y, south_top), max(y, north_bottom), PINS["write"][1])

    # Reset, scan, test and slot parity: run record 015's measured 0.11 m
    length["other"] = 0.11
    across["other"] = 55
    return length, across


def main():
    cut_y = DIE_HEIGHT / 2
    print(f"Bands (um): " + ", ".join(f"{low:.1f}..{high:.1f}" for low, high in bands()))
    print(f"Cut at y = {cut_y:.2f} um")
    print()
    short = ["read", "addr/write", "allocator", "decoders", "other"]
    for title, index in (("north-south metres in the spine", 0), ("nets across the cut", 1)):
        print(title)
        header = f"{'candidate':10s}" + "".join(f"{name:>11s}" for name in short) + f"{'total':>9s}"
        print(header + (f"{'room':>8s}{'share':>7s}" if index == 0 else ""))
        for key, candidate in CANDIDATES.items():
            result = estimate(candidate, cut_y)[index]
            total = sum(result.values())
            if index == 0:
                room = candidate["spine"] * SPINE_ROOM_PER_UM
                print(f"{key:10s}" + "".join(f"{result[name]:11.3f}" for name in CLASSES)
                      + f"{total:9.3f}{room:8.3f}{100 * total / room:6.0f}%")
            else:
                print(f"{key:10s}" + "".join(f"{result[name]:11d}" for name in CLASSES) + f"{total:9d}")
        print()
    for key, candidate in CANDIDATES.items():
        print(f"{key}: {candidate['title']}; pin channel room "
              f"{9 * candidate['channel'] * CHANNEL_ROOM_PER_UM:.3f} m")
    return 0


if __name__ == "__main__":
    sys.exit(main())
