# Design review finding F1 planted in the crossing's RTL: every read passes
# through the core's multiplexer and read register, and the copies take the
# core reset, so a configuration register reads back its reset value while the
# core is in reset. Applied to bagan_jc.sv, jc_crossing.sv and jc_regs.sv of
# release 1.6 or bagan_jc_lr 1.1.

# bagan_jc.sv: the core reset reaches the copies
/^  ) u_crossing ($/a\
      .rst_n           (rst_core_sync_n),

# jc_crossing.sv: a reset port, copies with the configuration registers' reset values
/^    input  logic                      clk,$/a\
    input  logic                      rst_n,
/^    lms_enable <= cfg_lms_enable;$/i\
    if (!rst_n) begin\
      lms_enable <= 1'b0;\
      lms_freeze <= 1'b0;\
      bypass <= 1'b0;\
      terr_invert <= '0;\
      delay <= {4{DELAY_BITS'(19)}};\
      offset <= {4{5'd12}};\
      offset_ck <= 5'd12;\
      tone_inc <= '0;\
      kh <= 4'd10;\
      kf <= 4'd12;\
      step <= 4'd4;\
      latency <= '0;\
      scale <= 8'd64;\
      thr_off <= 13'd256;\
      thr_on <= 13'd512;\
      settle <= 16'd1024;\
      align_strobe <= 1'b0;\
      clear_strobe <= 1'b0;\
      tap_strobe <= 1'b0;\
      command_data <= '0;\
      tap_select <= '0;\
    end else begin
/^    tap_select <= cfg_tap_select;$/a\
    end

# jc_crossing.sv: the configuration registers in the core's multiplexer, from the copies
/^    case (cfg_read_address)$/a\
      10'h001: read_value = {24'd0, terr_invert, 1'b0, bypass, lms_freeze, lms_enable};\
      10'h002: for (int lane = 0; lane < 4; lane++) read_value[8*lane+:DELAY_BITS] = delay[DELAY_BITS*lane+:DELAY_BITS];\
      10'h003: for (int lane = 0; lane < 4; lane++) read_value[8*lane+:5] = offset[5*lane+:5];\
      10'h004: read_value = {27'd0, offset_ck};\
      10'h005: read_value = {8'd0, tone_inc};\
      10'h006: read_value = {14'd0, latency, step, kf, kh};\
      10'h007: read_value = {24'd0, scale};\
      10'h008: read_value = {3'd0, thr_on, 3'd0, thr_off};\
      10'h009: read_value = {16'd0, settle};\
      10'h00A: read_value = '0;

# jc_regs.sv: rdata_q takes the core read register for every address but ID
s/^        rdata_q <= read_error ? 32'd0 : read_core_q ? core_rdata : read_value;$/        rdata_q <= read_error ? 32'd0 : read_address_q != ADDR_ID ? core_rdata : read_value;/
