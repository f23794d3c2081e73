"""Code generators of the correlator engines."""

BAND_L1 = 0
BAND_L2 = 1
BAND_L5 = 2

L1_CHIPS = 1023
L2_CM_CHIPS = 10230
L5_CHIPS = 10230

# Feedback masks in the engine's bit order
L1_G1_TAPS = 0x204
L1_G2_TAPS = 0x3A6
L2_CM_TAPS = 0x494953C
L5_XA_TAPS = 0x001B
L5_XB_TAPS = 0x16E3
L5_XA_SHORT_STATE = 0b1111111111101

# First 10 chips in octal of L1 PRNs 1 to 10, with their G2 phase taps,
# IS-GPS-200, Table 3-Ia
L1_FIRST_CHIPS = {
    1: 0o1440, 2: 0o1620, 3: 0o1710, 4: 0o1744, 5: 0o1133,
    6: 0o1455, 7: 0o1131, 8: 0o1454, 9: 0o1626, 10: 0o1504,
}
L1_G2_PHASE_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9),
    6: (2, 10), 7: (1, 8), 8: (2, 9), 9: (3, 10), 10: (2, 3),
}

# CM initial and end states of L2 PRN 1 in octal, IS-GPS-200, Table 3-IIa
L2_CM_STATES = {1: (0o742417664, 0o552566002)}

# XB advance in chips and XB initial state of L5 I5 PRNs 1 and 2,
# IS-GPS-705, Table 3-Ia
L5_XB_STATES = {1: (266, 0b0101011100100), 2: (365, 0b1100000110101)}


def parity(value):
    return bin(value).count("1") & 1


def chip_value(bit):
    return -1 if bit else 1


def l1_code_init(prn):
    """CODE_INIT of an L1 PRN: the complement of its first 10 chips."""
    return ~L1_FIRST_CHIPS[prn] & 0x3FF


def l2_code_init(prn):
    return L2_CM_STATES[prn][0]


def l5_code_init(prn):
    return L5_XB_STATES[prn][1]


# Single register steps

def l1_step(register, taps):
    return ((register << 1) | parity(register & taps)) & 0x3FF


def l2_step(cm):
    shifted = cm >> 1
    if cm & 1:
        shifted ^= L2_CM_TAPS
    return shifted


def l5_step_xa(xa):
    if xa == L5_XA_SHORT_STATE:
        return 0x1FFF
    return (parity(xa & L5_XA_TAPS) << 12) | (xa >> 1)


def l5_step_xb(xb):
    return (parity(xb & L5_XB_TAPS) << 12) | (xb >> 1)


# Generator state as the engine packs it:
# L1 {previous chip, G1, G2}, L2 {CL slot, CM}, L5 {previous chip, XA, XB}

def start_state(band, code_init):
    if band == BAND_L1:
        return (0x3FF << 10) | (code_init & 0x3FF)
    if band == BAND_L2:
        return code_init & 0x7FFFFFF
    return (0x1FFF << 13) | (code_init & 0x1FFF)


def last_chip(band):
    return {BAND_L1: L1_CHIPS, BAND_L2: L2_CM_CHIPS, BAND_L5: L5_CHIPS}[band] - 1


def replica(band, state, count, code_init, half, carry):
    """One stage M step.

    Returns the early, prompt and late replica values (+1, -1 or 0), the next
    state and chip count, and whether the sample ends a code period.
    """
    at_last = count == last_chip(band)

    if band == BAND_L2:
        slot = state >> 27
        cm = state & 0x7FFFFFF
        at_last = at_last and slot == 1
        cm_next = (code_init & 0x7FFFFFF) if at_last else l2_step(cm)
        if slot == 0:
            prompt = chip_value(cm & 1)
            early = 0 if half else prompt
            late = prompt if half else 0
        else:
            prompt = 0
            early = chip_value(cm_next & 1) if half else 0
            late = 0 if half else chip_value(cm & 1)
        if carry:
            if slot == 0:
                state = (1 << 27) | cm
            else:
                state = cm_next
                count = 0 if at_last else count + 1
        return early, prompt, late, state, count, carry and at_last

    if band == BAND_L1:
        previous = (state >> 20) & 1
        first = (state >> 10) & 0x3FF
        second = state & 0x3FF
        current = ((first >> 9) ^ (second >> 9)) & 1
        if at_last:
            first_next = 0x3FF
            second_next = code_init & 0x3FF
        else:
            first_next = l1_step(first, L1_G1_TAPS)
            second_next = l1_step(second, L1_G2_TAPS)
        following = ((first_next >> 9) ^ (second_next >> 9)) & 1
        packed_next = (current << 20) | (first_next << 10) | second_next
    else:
        previous = (state >> 26) & 1
        first = (state >> 13) & 0x1FFF
        second = state & 0x1FFF
        current = (first ^ second) & 1
        if at_last:
            first_next = 0x1FFF
            second_next = code_init & 0x1FFF
        else:
            first_next = l5_step_xa(first)
            second_next = l5_step_xb(second)
        following = (first_next ^ second_next) & 1
        packed_next = (current << 26) | (first_next << 13) | second_next

    prompt = chip_value(current)
    early = chip_value(following) if half else prompt
    late = prompt if half else chip_value(previous)
    if carry:
        state = packed_next
        count = 0 if at_last else count + 1
    return early, prompt, late, state, count, carry and at_last


def code_sequence(band, code_init):
    """Chips of one code period from CODE_INIT (CM chips only on L2)."""
    state = start_state(band, code_init)
    count = 0
    chips = []
    slots = 2 if band == BAND_L2 else 1
    for _ in range((last_chip(band) + 1) * slots):
        _, prompt, late, state_next, count, _ = replica(band, state, count,
                                                        code_init, True, True)
        value = prompt if prompt else late
        if band != BAND_L2 or prompt:
            chips.append(0 if value > 0 else 1)
        state = state_next
    return chips


def l2_replica_slots(code_init):
    """L2 slot sequence, 1 and 0 for CM chips and None for CL slots."""
    cm_chips = code_sequence(BAND_L2, code_init)
    slots = []
    for chip in cm_chips:
        slots.append(chip)
        slots.append(None)
    return slots


def _l1_code_from_phase_taps(prn):
    first_tap, second_tap = L1_G2_PHASE_TAPS[prn]
    first = 0x3FF
    second = 0x3FF
    chips = []
    for _ in range(L1_CHIPS):
        g2_delayed = ((second >> (first_tap - 1)) ^ (second >> (second_tap - 1))) & 1
        chips.append(((first >> 9) ^ g2_delayed) & 1)
        first = l1_step(first, L1_G1_TAPS)
        second = l1_step(second, L1_G2_TAPS)
    return chips


def _to_octal_word(chips):
    value = 0
    for chip in chips[:10]:
        value = (value << 1) | chip
    return value


def self_check():
    """Compare the generators with the typed-in published values."""
    # check L1 against both forms of the published table
    for prn in L1_FIRST_CHIPS:
        chips = code_sequence(BAND_L1, l1_code_init(prn))
        assert _to_octal_word(chips) == L1_FIRST_CHIPS[prn], f"L1 PRN {prn}"
        assert chips == _l1_code_from_phase_taps(prn), f"L1 PRN {prn} taps"
        assert sum(chips) == 512, f"L1 PRN {prn} balance"

    # check L1 Gold code cross-correlation values
    allowed = {-65, -1, 63}
    reference = [chip_value(c) for c in code_sequence(BAND_L1, l1_code_init(1))]
    other = [chip_value(c) for c in code_sequence(BAND_L1, l1_code_init(2))]
    for shift in range(L1_CHIPS):
        total = sum(reference[n] * other[(n + shift) % L1_CHIPS] for n in range(L1_CHIPS))
        assert total in allowed, f"L1 cross-correlation {total} at {shift}"

    # check the L2 CM end state after 10229 shifts
    for prn, (initial, final) in L2_CM_STATES.items():
        cm = initial
        for _ in range(L2_CM_CHIPS - 1):
            cm = l2_step(cm)
        assert cm == final, f"L2 PRN {prn} end state {cm:o}"

    # check the XA short cycle and the XB advances
    xa = 0x1FFF
    for _ in range(8189):
        xa = l5_step_xa(xa)
    assert xa == L5_XA_SHORT_STATE, "L5 XA short-cycle state"
    assert l5_step_xa(xa) == 0x1FFF, "L5 XA restart"
    for prn, (advance, initial) in L5_XB_STATES.items():
        xb = 0x1FFF
        for _ in range(advance):
            xb = l5_step_xb(xb)
        assert xb == initial, f"L5 PRN {prn} XB state"
    return True


if __name__ == "__main__":
    print("checking code generators against published values")
    self_check()
    print("code generators match")
