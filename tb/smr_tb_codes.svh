// Ranging code generators

  localparam int L1_CODE_CHIPS = 1023;
  localparam int L5_CODE_CHIPS = 10230;
  localparam int CM_CODE_CHIPS = 10230;
  localparam int MAX_CODE_CHIPS = 10230;

  // C/A G2 tap pairs (IS-GPS-200, table 3-Ia)
  function automatic int ca_tap(input int prn, input int which);
    int taps [32][2] = '{
      '{2, 6}, '{3, 7}, '{4, 8}, '{5, 9}, '{1, 9}, '{2, 10}, '{1, 8}, '{2, 9},
      '{3, 10}, '{2, 3}, '{3, 4}, '{5, 6}, '{6, 7}, '{7, 8}, '{8, 9}, '{9, 10},
      '{1, 4}, '{2, 5}, '{3, 6}, '{4, 7}, '{5, 8}, '{6, 9}, '{1, 3}, '{4, 6},
      '{5, 7}, '{6, 8}, '{7, 9}, '{8, 10}, '{1, 6}, '{2, 7}, '{3, 8}, '{4, 9}
    };
    return taps[prn - 1][which];
  endfunction

  // I5 XB code advance in chips (IS-GPS-705, table 3-Ia)
  function automatic int l5_xb_advance(input int prn);
    int advance [10] = '{266, 365, 804, 1138, 1509, 1559, 1756, 2084, 2170, 2303};
    return advance[prn - 1];
  endfunction

  // CM register at chip 0 (IS-GPS-200, table 3-IIa), octal
  function automatic logic [26:0] cm_initial_state(input int prn);
    logic [26:0] states [10] = '{
      27'o742417664, 27'o756014035, 27'o002747144, 27'o066265724, 27'o601403471,
      27'o703232733, 27'o124510070, 27'o617316361, 27'o047541621, 27'o733031046
    };
    return states[prn - 1];
  endfunction

  // one C/A chip sequence; stage n of a register is bit n-1
  function automatic void ca_chips(input int prn, output bit [MAX_CODE_CHIPS-1:0] chips);
    logic [9:0] g1;
    logic [9:0] g2;
    bit feedback1;
    bit feedback2;
    g1 = '1;
    g2 = '1;
    chips = '0;
    for (int n = 0; n < L1_CODE_CHIPS; n++) begin
      chips[n] = g1[9] ^ g2[ca_tap(prn, 0) - 1] ^ g2[ca_tap(prn, 1) - 1];
      feedback1 = g1[2] ^ g1[9];
      feedback2 = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];
      g1 = {g1[8:0], feedback1};
      g2 = {g2[8:0], feedback2};
    end
  endfunction

  // C/A chips from a G2 register at chip 0, output from stage 10 alone
  function automatic void ca_chips_from_g2(input logic [9:0] g2_start, output bit [MAX_CODE_CHIPS-1:0] chips);
    logic [9:0] g1;
    logic [9:0] g2;
    bit feedback1;
    bit feedback2;
    g1 = '1;
    g2 = g2_start;
    chips = '0;
    for (int n = 0; n < L1_CODE_CHIPS; n++) begin
      chips[n] = g1[9] ^ g2[9];
      feedback1 = g1[2] ^ g1[9];
      feedback2 = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9];
      g1 = {g1[8:0], feedback1};
      g2 = {g2[8:0], feedback2};
    end
  endfunction

  // G2 register at chip 0 that gives the same code from stage 10 alone
  function automatic logic [9:0] ca_g2_state(input int prn);
    bit [MAX_CODE_CHIPS-1:0] chips;
    logic [9:0] state;
    ca_chips(prn, chips);
    // G1 starts all ones, so its first ten outputs are ones
    for (int n = 0; n < 10; n++) begin
      state[9 - n] = ~chips[n];
    end
    return state;
  endfunction

  function automatic logic [12:0] l5_xb_step(input logic [12:0] xb);
    bit feedback;
    feedback = xb[0] ^ xb[2] ^ xb[3] ^ xb[5] ^ xb[6] ^ xb[7] ^ xb[11] ^ xb[12];
    return {xb[11:0], feedback};
  endfunction

  function automatic logic [12:0] l5_xb_state(input int prn);
    logic [12:0] xb;
    xb = '1;
    for (int n = 0; n < l5_xb_advance(prn); n++) begin
      xb = l5_xb_step(xb);
    end
    return xb;
  endfunction

  // I5 chips from an XB state at chip 0, with XA short-cycled to 8190 chips
  function automatic void l5_chips(input logic [12:0] xb_start, output bit [MAX_CODE_CHIPS-1:0] chips);
    logic [12:0] xa;
    logic [12:0] xb;
    bit feedback;
    xa = '1;
    xb = xb_start;
    for (int n = 0; n < L5_CODE_CHIPS; n++) begin
      if (n % 8190 == 0) begin
        xa = '1;
      end
      chips[n] = xa[12] ^ xb[12];
      feedback = xa[8] ^ xa[9] ^ xa[11] ^ xa[12];
      xa = {xa[11:0], feedback};
      xb = l5_xb_step(xb);
    end
  endfunction

  // CM chips from the register at chip 0, modular form, output from its low end
  function automatic void cm_chips(input logic [26:0] start, output bit [MAX_CODE_CHIPS-1:0] chips);
    logic [26:0] state;
    state = start;
    for (int n = 0; n < CM_CODE_CHIPS; n++) begin
      chips[n] = state[0];
      if (state[0]) begin
        state = (state >> 1) ^ 27'o445112474;
      end else begin
        state = state >> 1;
      end
    end
  endfunction

  // L1 PRNs whose first chips the self-test compares
  localparam int CA_CHECKED_PRNS = 10;

  // Check the C/A generator against the first ten chips of PRN 1 to 10, in octal, of IS-GPS-200
  // (Navstar GPS Space Segment/Navigation User Segment Interfaces), section 3.3.2.3, table 3-Ia.
  task automatic code_self_test();
    int first_chips [CA_CHECKED_PRNS] = '{'o1440, 'o1620, 'o1710, 'o1744, 'o1133, 'o1455, 'o1131, 'o1454, 'o1626, 'o1504};
    bit [MAX_CODE_CHIPS-1:0] chips;
    bit [MAX_CODE_CHIPS-1:0] from_state;
    int value;
    int mismatches;
    for (int prn = 1; prn <= CA_CHECKED_PRNS; prn++) begin
      ca_chips(prn, chips);
      value = 0;
      for (int n = 0; n < 10; n++) begin
        value = value * 2 + int'(chips[n]);
      end
      check(value == first_chips[prn - 1], $sformatf("bench C/A generator, PRN %0d starts %0o", prn, value));

      // the same code from the G2 state alone, as CODE_INIT gives it
      ca_chips_from_g2(ca_g2_state(prn), from_state);
      mismatches = 0;
      for (int n = 0; n < L1_CODE_CHIPS; n++) begin
        mismatches = mismatches + int'(chips[n] != from_state[n]);
      end
      check(mismatches == 0, $sformatf("bench C/A code of PRN %0d from its G2 state", prn));
    end
  endtask
