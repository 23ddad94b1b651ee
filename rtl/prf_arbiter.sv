// -----------------------------------------------------------------------------
// prf_arbiter.sv: issue capture and grant of the twelve bank read ports
// -----------------------------------------------------------------------------

module prf_arbiter
  import prf_pkg::*;
(
  input  logic                             clock,
  input  logic                             reset,
  input  logic                             test_enable,

  input  logic [SLOTS-1:0]                 iss_valid,
  input  logic [SLOTS*ID_WIDTH-1:0]        iss_id,
  input  logic [SLOTS-1:0]                 iss_reissue,
  input  logic [SOURCES-1:0]               iss_src_valid,
  input  logic [SOURCES*TAG_WIDTH-1:0]     iss_src_tag,
  input  logic [SOURCES-1:0]               iss_src_bypass,
  input  logic [SLOTS-1:0]                 iss_dst_valid,
  input  logic [SLOTS*TAG_WIDTH-1:0]       iss_dst_tag,
  input  logic [SLOTS*PIDX_WIDTH-1:0]      iss_pidx,

  output logic [SLOTS-1:0]                 request_valid,
  output logic                             request_any,
  output logic [SLOTS*ID_WIDTH-1:0]        request_id,
  output logic [SLOTS-1:0]                 request_reissue,
  output logic [SOURCES-1:0]               request_source_valid,
  output logic [SOURCES-1:0]               request_bypass,
  output logic [SOURCES*TAG_WIDTH-1:0]     request_tag,
  output logic [SLOTS*PIDX_WIDTH-1:0]      request_pidx,
  output logic [SLOTS-1:0]                 destination_wrong,

  output logic [SLOTS-1:0]                 granted,
  output logic [SOURCES*2-1:0]             port_select,
  output logic [PORTS-1:0]                 read_enable,
  output logic [PORTS*ENTRY_WIDTH-1:0]     read_address
);

  localparam int PAIRS    = SOURCES * (SOURCES - 1) / 2;
  localparam int GUESSES  = 1 << (SLOTS - 1);

  // Pairs (x, y) with x < y are numbered by y first, so the pairs whose later
  // source belongs to one slot form one contiguous range of the vector.
  function automatic int pair_index(input int x, input int y);
    if (x < y)
      return y * (y - 1) / 2 + x;
    else
      return x * (x - 1) / 2 + y;
  endfunction

  // -----------------------------------------------------------------------------
  // IS: tag and bank equality
  // -----------------------------------------------------------------------------

  logic [TAG_WIDTH-1:0]   issue_tag [SOURCES];
  logic [SOURCES-1:0]     issue_source_valid;
  logic [SOURCES-1:0]     issue_need;
  logic [PAIRS-1:0]       issue_equal;
  logic [PAIRS-1:0]       issue_bank_equal;
  logic [SOURCES-1:0]     issue_match      [SOURCES];
  logic [SOURCES-1:0]     issue_bank_match [SOURCES];

  always_comb begin
    for (int x = 0; x < SOURCES; x++) begin
      issue_tag[x]          = iss_src_tag[x*TAG_WIDTH +: TAG_WIDTH];
      issue_source_valid[x] = iss_valid[x/2] & iss_src_valid[x];
      issue_need[x]         = issue_source_valid[x] & (iss_reissue[x/2] | ~iss_src_bypass[x]);
    end

    for (int y = 1; y < SOURCES; y++)
      for (int x = 0; x < y; x++) begin
        issue_equal[pair_index(x, y)]      = issue_tag[x] == issue_tag[y];
        issue_bank_equal[pair_index(x, y)] = issue_tag[x][TAG_WIDTH-1:ENTRY_WIDTH] == issue_tag[y][TAG_WIDTH-1:ENTRY_WIDTH];
      end

    for (int x = 0; x < SOURCES; x++)
      for (int y = 0; y < SOURCES; y++)
        if (x == y) begin
          issue_match[x][y]      = 1'b1;
          issue_bank_match[x][y] = 1'b1;
        end else begin
          issue_match[x][y]      = issue_equal[pair_index(x, y)];
          issue_bank_match[x][y] = issue_bank_equal[pair_index(x, y)];
        end
  end

  // -----------------------------------------------------------------------------
  // IS: read counts and one-read grants
  // -----------------------------------------------------------------------------

  // A one-read op is denied when two distinct registers of its bank, other
  // than its own, are named by earlier one-read ops before its own register
  // first appears. No denial can change this, so it is decided here.
  logic [SLOTS-1:0]       issue_one_read;
  logic [SLOTS-1:0]       issue_two_read;
  logic [SLOTS-1:0]       issue_read_source;
  logic [SLOTS-1:0]       issue_read_match      [SLOTS];
  logic [SLOTS-1:0]       issue_read_bank_match [SLOTS];
  logic [SLOTS-1:0]       issue_unseen          [SLOTS];
  logic [SLOTS-1:0]       issue_deny;
  logic [SLOTS-1:0]       issue_one_grant;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      issue_one_read[i]    = (issue_need[2*i] ^ issue_need[2*i+1])
                           | (issue_need[2*i] & issue_need[2*i+1] & issue_match[2*i][2*i+1]);
      issue_two_read[i]    = issue_need[2*i] & issue_need[2*i+1] & ~issue_match[2*i][2*i+1];
      issue_read_source[i] = ~issue_need[2*i];
    end

    for (int i = 0; i < SLOTS; i++)
      for (int j = 0; j < SLOTS; j++) begin
        case ({issue_read_source[i], issue_read_source[j]})
          2'b00:   issue_read_match[i][j] = issue_match[2*i][2*j];
          2'b01:   issue_read_match[i][j] = issue_match[2*i][2*j+1];
          2'b10:   issue_read_match[i][j] = issue_match[2*i+1][2*j];
          default: issue_read_match[i][j] = issue_match[2*i+1][2*j+1];
        endcase
        case ({issue_read_source[i], issue_read_source[j]})
          2'b00:   issue_read_bank_match[i][j] = issue_bank_match[2*i][2*j];
          2'b01:   issue_read_bank_match[i][j] = issue_bank_match[2*i][2*j+1];
          2'b10:   issue_read_bank_match[i][j] = issue_bank_match[2*i+1][2*j];
          default: issue_read_bank_match[i][j] = issue_bank_match[2*i+1][2*j+1];
        endcase
      end

    // register of op i not yet named by a one-read op ahead of op j
    for (int i = 0; i < SLOTS; i++)
      for (int j = 0; j < SLOTS; j++) begin
        issue_unseen[i][j] = 1'b1;
        for (int k = 0; k < j; k++)
          if (issue_one_read[k] && issue_read_match[k][i])
            issue_unseen[i][j] = 1'b0;
      end

    for (int i = 0; i < SLOTS; i++) begin
      issue_deny[i] = 1'b0;
      for (int second = 1; second < i; second++)
        for (int first = 0; first < second; first++)
          if (issue_one_read[first] && issue_one_read[second]
              && issue_read_bank_match[first][i] && issue_read_bank_match[second][i]
              && !issue_read_match[first][second] && !issue_read_match[second][i]
              && issue_unseen[i][second])
            issue_deny[i] = 1'b1;
      issue_one_grant[i] = issue_one_read[i] & ~issue_deny[i];
    end
  end

  // -----------------------------------------------------------------------------
  // IS: one-read ports seen from every source
  // -----------------------------------------------------------------------------

  // The first two distinct one-read registers of a bank are always granted,
  // so the one-read port use of each bank is known here. While a bank has
  // only one one-read register, a source is on a one-read port exactly when
  // a one-read op names its register.
  logic [SLOTS-1:0]       issue_source_read_match      [SOURCES];
  logic [SLOTS-1:0]       issue_source_read_bank_match [SOURCES];
  logic [SOURCES-1:0]     issue_read_register;
  logic [SOURCES-1:0]     issue_named;
  logic [SOURCES-1:0]     issue_bank_one;
  logic [SOURCES-1:0]     issue_bank_two;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      issue_read_register[2*i]   = issue_one_read[i] & ~issue_read_source[i];
      issue_read_register[2*i+1] = issue_one_read[i] & issue_read_source[i];
    end

    for (int x = 0; x < SOURCES; x++)
      for (int j = 0; j < SLOTS; j++) begin
        issue_source_read_match[x][j]      = issue_read_source[j] ? issue_match[x][2*j+1] : issue_match[x][2*j];
        issue_source_read_bank_match[x][j] = issue_read_source[j] ? issue_bank_match[x][2*j+1] : issue_bank_match[x][2*j];
      end

    for (int x = 0; x < SOURCES; x++) begin
      issue_named[x]    = 1'b0;
      issue_bank_one[x] = 1'b0;
      issue_bank_two[x] = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        if (issue_one_read[j] && issue_source_read_match[x][j])
          issue_named[x] = 1'b1;
        if (issue_one_read[j] && issue_source_read_bank_match[x][j])
          issue_bank_one[x] = 1'b1;
      end
      for (int second = 1; second < SLOTS; second++)
        for (int first = 0; first < second; first++)
          if (issue_one_read[first] && issue_one_read[second]
              && issue_source_read_bank_match[x][first] && issue_source_read_bank_match[x][second]
              && !issue_read_match[first][second])
            issue_bank_two[x] = 1'b1;
    end
  end

  // -----------------------------------------------------------------------------
  // Request registers
  // -----------------------------------------------------------------------------

  logic [SLOTS-1:0]       request_valid_q;
  logic [SLOTS-1:0]       destination_wrong_q;
  logic [PAIRS-1:0]       request_equal;
  logic [PAIRS-1:0]       request_bank_equal;
  logic [SLOTS-1:0]       request_one_read;
  logic [SLOTS-1:0]       request_two_read;
  logic [SLOTS-1:0]       request_read_source;
  logic [SLOTS-1:0]       request_one_grant;
  logic [SOURCES-1:0]     request_read_register;
  logic [SOURCES-1:0]     request_named;
  logic [SOURCES-1:0]     request_bank_one;
  logic [SOURCES-1:0]     request_bank_two;

  always_ff @(posedge clock) begin
    for (int i = 0; i < SLOTS; i++) begin
      request_valid_q[i]     <= ~reset & iss_valid[i];
      destination_wrong_q[i] <= ~reset & iss_valid[i] & iss_dst_valid[i]
                              & (iss_dst_tag[i*TAG_WIDTH+ENTRY_WIDTH +: BANK_WIDTH] != BANK_WIDTH'(i));
    end
  end

  // Each slot's capture registers are gated by its own iss_valid pin, so the
  // first op after an idle cycle is captured.
  for (genvar k = 0; k < SLOTS; k++) begin : gen_slot
    localparam int FIRST_PAIR = k * (2*k - 1);
    localparam int SLOT_PAIRS = 4*k + 1;

    logic                    issue_clock;
    logic [ID_WIDTH-1:0]     id_q;
    logic                    reissue_q;
    logic [1:0]              source_valid_q;
    logic [1:0]              bypass_q;
    logic [2*TAG_WIDTH-1:0]  tag_q;
    logic [PIDX_WIDTH-1:0]   pidx_q;
    logic [SLOT_PAIRS-1:0]   equal_q;
    logic [SLOT_PAIRS-1:0]   bank_equal_q;
    logic                    one_read_q;
    logic                    two_read_q;
    logic                    read_source_q;
    logic                    one_grant_q;
    logic [1:0]              read_register_q;
    logic [1:0]              named_q;
    logic [1:0]              bank_one_q;
    logic [1:0]              bank_two_q;

    prf_clock_gate u_issue_gate (
      .clock       (clock),
      .enable      (iss_valid[k]),
      .test_enable (test_enable),
      .gated_clock (issue_clock)
    );

    always_ff @(posedge issue_clock) begin
      id_q            <= iss_id[k*ID_WIDTH +: ID_WIDTH];
      reissue_q       <= iss_reissue[k];
      source_valid_q  <= issue_source_valid[2*k +: 2];
      bypass_q        <= iss_src_bypass[2*k +: 2];
      tag_q           <= iss_src_tag[2*k*TAG_WIDTH +: 2*TAG_WIDTH];
      pidx_q          <= iss_pidx[k*PIDX_WIDTH +: PIDX_WIDTH];
      equal_q         <= issue_equal[FIRST_PAIR +: SLOT_PAIRS];
      bank_equal_q    <= issue_bank_equal[FIRST_PAIR +: SLOT_PAIRS];
      one_read_q      <= issue_one_read[k];
      two_read_q      <= issue_two_read[k];
      read_source_q   <= issue_read_source[k];
      one_grant_q     <= issue_one_grant[k];
      read_register_q <= issue_read_register[2*k +: 2];
      named_q         <= issue_named[2*k +: 2];
      bank_one_q      <= issue_bank_one[2*k +: 2];
      bank_two_q      <= issue_bank_two[2*k +: 2];
    end

    assign request_id[k*ID_WIDTH +: ID_WIDTH]                  = id_q;
    assign request_reissue[k]                                  = reissue_q;
    assign request_source_valid[2*k +: 2]                      = source_valid_q;
    assign request_bypass[2*k +: 2]                            = bypass_q;
    assign request_tag[2*k*TAG_WIDTH +: 2*TAG_WIDTH]           = tag_q;
    assign request_pidx[k*PIDX_WIDTH +: PIDX_WIDTH]            = pidx_q;
    assign request_equal[FIRST_PAIR +: SLOT_PAIRS]             = equal_q;
    assign request_bank_equal[FIRST_PAIR +: SLOT_PAIRS]        = bank_equal_q;
    assign request_one_read[k]                                 = one_read_q;
    assign request_two_read[k]                                 = two_read_q;
    assign request_read_source[k]                              = read_source_q;
    assign request_one_grant[k]                                = one_grant_q;
    assign request_read_register[2*k +: 2]                     = read_register_q;
    assign request_named[2*k +: 2]                             = named_q;
    assign request_bank_one[2*k +: 2]                          = bank_one_q;
    assign request_bank_two[2*k +: 2]                          = bank_two_q;
  end

  assign request_valid     = request_valid_q;
  assign request_any       = |request_valid_q;
  assign destination_wrong = destination_wrong_q;

  // -----------------------------------------------------------------------------
  // AR: one-read ports
  // -----------------------------------------------------------------------------

  logic [SOURCES-1:0]     match      [SOURCES];
  logic [SOURCES-1:0]     bank_match [SOURCES];
  logic [BANKS-1:0]       source_bank [SOURCES];
  logic [SLOTS-1:0]       live_one_read;
  logic [SLOTS-1:0]       live_two_read;
  logic [SLOTS-1:0]       live_one_grant;
  logic [SOURCES-1:0]     one_source;
  logic [SLOTS-1:0]       read_match      [SLOTS];
  logic [SLOTS-1:0]       read_bank_match [SLOTS];
  logic [SLOTS-1:0]       first_grant;
  logic [SLOTS-1:0]       one_copy;
  logic [1:0]             one_owner [SOURCES];

  always_comb begin
    for (int x = 0; x < SOURCES; x++) begin
      for (int y = 0; y < SOURCES; y++)
        if (x == y) begin
          match[x][y]      = 1'b1;
          bank_match[x][y] = 1'b1;
        end else begin
          match[x][y]      = request_equal[pair_index(x, y)];
          bank_match[x][y] = request_bank_equal[pair_index(x, y)];
        end
      for (int b = 0; b < BANKS; b++)
        source_bank[x][b] = request_tag[x*TAG_WIDTH+ENTRY_WIDTH +: BANK_WIDTH] == BANK_WIDTH'(b);
    end

    live_one_read  = request_valid_q & request_one_read;
    live_two_read  = request_valid_q & request_two_read;
    live_one_grant = request_valid_q & request_one_grant;

    // source whose register a granted one-read op reads
    for (int y = 0; y < SOURCES; y++)
      one_source[y] = live_one_grant[y/2] & request_read_register[y];

    for (int i = 0; i < SLOTS; i++)
      for (int j = 0; j < SLOTS; j++) begin
        read_match[i][j]      = match[2*i + int'(request_read_source[i])][2*j + int'(request_read_source[j])];
        read_bank_match[i][j] = bank_match[2*i + int'(request_read_source[i])][2*j + int'(request_read_source[j])];
      end

    // first op of each granted one-read register takes the next port of its bank
    for (int j = 0; j < SLOTS; j++) begin
      first_grant[j] = live_one_grant[j];
      for (int k = 0; k < j; k++)
        if (live_one_read[k] && read_match[k][j])
          first_grant[j] = 1'b0;
    end

    for (int j = 0; j < SLOTS; j++) begin
      one_copy[j] = 1'b0;
      for (int k = 0; k < j; k++)
        if (first_grant[k] && read_bank_match[k][j])
          one_copy[j] = 1'b1;
    end

    for (int x = 0; x < SOURCES; x++) begin
      one_owner[x][0] = first_grant[x/2] & one_source[x] & ~one_copy[x/2];
      one_owner[x][1] = first_grant[x/2] & one_source[x] & one_copy[x/2];
    end
  end

  // -----------------------------------------------------------------------------
  // AR: two-read terms independent of the two-read grants
  // -----------------------------------------------------------------------------

  logic [SOURCES-1:0]     on_one;
  logic [SOURCES-1:0]     bank_one;
  logic [SOURCES-1:0]     bank_two;
  logic [SLOTS-1:0]       share  [SOURCES];
  logic [SLOTS-1:0]       touch  [SOURCES];
  logic [SLOTS-1:0]       both   [SOURCES];
  logic [SLOTS-1:0]       other  [SOURCES];
  logic [SLOTS-1:0]       differ [SOURCES][SLOTS];

  // A two-read source whose register a granted one-read op reads shares that
  // op's port.
  always_comb begin
    for (int x = 0; x < SOURCES; x++) begin
      on_one[x] = 1'b0;
      for (int y = 0; y < SOURCES; y++)
        if (one_source[y] && match[x][y])
          on_one[x] = 1'b1;
    end

    bank_one = request_bank_one;
    bank_two = request_bank_two;

    // relations of source x to the two-read op k
    for (int x = 0; x < SOURCES; x++)
      for (int k = 0; k < SLOTS; k++) begin
        share[x][k] = match[x][2*k] | match[x][2*k+1];
        touch[x][k] = bank_match[x][2*k] | bank_match[x][2*k+1];
        both[x][k]  = bank_match[x][2*k] & bank_match[x][2*k+1];
        other[x][k] = (bank_match[x][2*k] & ~request_named[2*k]) | (bank_match[x][2*k+1] & ~request_named[2*k+1]);
        for (int n = 0; n < SLOTS; n++) begin
          differ[x][k][n] = 1'b0;
          for (int t = 0; t < 2; t++)
            for (int u = 0; u < 2; u++)
              if (bank_match[x][2*k+t] && bank_match[x][2*n+u] && !match[2*k+t][2*n+u])
                differ[x][k][n] = 1'b1;
        end
      end
  end

  // -----------------------------------------------------------------------------
  // AR: two-read grants in slot order
  // -----------------------------------------------------------------------------

  // Each two-read op is evaluated for every combination of grants of the
  // two-read ops ahead of it, and the real grants then select one result per
  // op. This replaces a ripple of six full evaluations by a ripple of six
  // multiplexers, to fit the request-to-address cycle.
  logic [4:0]             guess [SLOTS][GUESSES];
  logic [4:0]             chosen [SLOTS];
  logic [SLOTS-1:0]       two_grant;
  logic [1:0]             two_owner [SOURCES];
  logic                   on_a;
  logic                   on_b;
  logic                   one_a;
  logic                   one_b;
  logic                   two_a;
  logic                   two_b;
  logic                   new_a;
  logic                   new_b;
  logic                   same_bank;
  logic                   fits;
  logic                   b_second;

  always_comb begin
    on_a      = 1'b0;
    on_b      = 1'b0;
    one_a     = 1'b0;
    one_b     = 1'b0;
    two_a     = 1'b0;
    two_b     = 1'b0;
    new_a     = 1'b0;
    new_b     = 1'b0;
    same_bank = 1'b0;
    fits      = 1'b0;
    b_second  = 1'b0;
    two_grant = '0;

    for (int i = 0; i < SLOTS; i++)
      for (int m = 0; m < GUESSES; m++)
        guess[i][m] = '0;

    for (int i = 0; i < SLOTS; i++) begin
      for (int m = 0; m < (1 << i); m++) begin
        on_a  = on_one[2*i];
        on_b  = on_one[2*i+1];
        one_a = bank_one[2*i];
        one_b = bank_one[2*i+1];
        two_a = bank_two[2*i];
        two_b = bank_two[2*i+1];
        for (int k = 0; k < i; k++)
          if (m[k]) begin
            on_a  = on_a  | share[2*i][k];
            on_b  = on_b  | share[2*i+1][k];
            one_a = one_a | touch[2*i][k];
            one_b = one_b | touch[2*i+1][k];
            two_a = two_a | both[2*i][k]   | (bank_one[2*i] & other[2*i][k]);
            two_b = two_b | both[2*i+1][k] | (bank_one[2*i+1] & other[2*i+1][k]);
            for (int n = 0; n < k; n++)
              if (m[n]) begin
                two_a = two_a | differ[2*i][n][k];
                two_b = two_b | differ[2*i+1][n][k];
              end
          end
        new_a     = ~on_a;
        new_b     = ~on_b;
        same_bank = bank_match[2*i][2*i+1];

        if (same_bank)
          fits = (new_a & new_b) ? ~one_a : ((new_a | new_b) ? ~two_a : 1'b1);
        else
          fits = (~new_a | ~two_a) & (~new_b | ~two_b);

        // the first new register of a bank takes copy 0, the second copy 1
        b_second    = (same_bank & new_a) | one_b;
        guess[i][m] = {fits, new_b & b_second, new_b & ~b_second, new_a & one_a, new_a & ~one_a};
      end

      // grants of the ops ahead select the guess, earliest grant first
      for (int k = 0; k < i; k++)
        for (int m = 0; m < ((1 << i) >> (k + 1)); m++)
          guess[i][m] = two_grant[k] ? guess[i][2*m+1] : guess[i][2*m];
      chosen[i]    = guess[i][0];
      two_grant[i] = live_two_read[i] & chosen[i][4];
    end

    for (int i = 0; i < SLOTS; i++) begin
      two_owner[2*i]   = {2{two_grant[i]}} & chosen[i][1:0];
      two_owner[2*i+1] = {2{two_grant[i]}} & chosen[i][3:2];
    end
  end

  // -----------------------------------------------------------------------------
  // AR: macro addresses and crossbar selects
  // -----------------------------------------------------------------------------

  logic [1:0]             owner [SOURCES];

  always_comb begin
    for (int y = 0; y < SOURCES; y++)
      owner[y] = one_owner[y] | two_owner[y];

    for (int b = 0; b < BANKS; b++)
      for (int c = 0; c < 2; c++) begin
        read_enable[2*b+c]                               = 1'b0;
        read_address[(2*b+c)*ENTRY_WIDTH +: ENTRY_WIDTH] = '0;
        for (int y = 0; y < SOURCES; y++)
          if (owner[y][c] && source_bank[y][b]) begin
            read_enable[2*b+c]                               = 1'b1;
            read_address[(2*b+c)*ENTRY_WIDTH +: ENTRY_WIDTH] = read_address[(2*b+c)*ENTRY_WIDTH +: ENTRY_WIDTH]
                                                             | request_tag[y*TAG_WIDTH +: ENTRY_WIDTH];
          end
      end

    // every source of the group that names a granted register shares its port
    for (int x = 0; x < SOURCES; x++)
      for (int c = 0; c < 2; c++) begin
        port_select[2*x+c] = 1'b0;
        for (int y = 0; y < SOURCES; y++)
          if (owner[y][c] && match[x][y])
            port_select[2*x+c] = 1'b1;
      end

    for (int i = 0; i < SLOTS; i++)
      granted[i] = request_valid_q[i]
                 & ((~request_one_read[i] & ~request_two_read[i])
                 | (request_one_read[i] & request_one_grant[i])
                 | two_grant[i]);
  end

endmodule
