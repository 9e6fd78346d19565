// March C- engine that tests every macro in parallel over the broadcast BIST bus.
module rgm_mbist #(
  parameter int N_CAND = 4,
  // Grid store 8, reference store N_RS, label buffer, merge table, stats 0 and 1 (Holyoke-RGM units, Macro instances).
  localparam int N_MACROS = 8 + rgm_pkg::n_rs(N_CAND) + 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mbist_mode,
  input  logic                mbist_start_pin,
  input  logic                test_mode,
  input  logic [N_MACROS-1:0] bist_all0,
  input  logic [N_MACROS-1:0] bist_all1,
  output logic                bist_en,
  output logic                bist_we,
  output logic                bist_re,
  output logic [8:0]          bist_addr,
  output logic                bist_data,
  output logic                mbist_done,
  output logic                mbist_fail,
  output logic [14:0]         mbist_flags,
  output logic                mbist_running
);

  // Steps of a run: the march, one idle cycle with bist_en high, the cycle that lowers bist_en, the wait for the last result.
  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_MARCH = 3'd1;
  localparam logic [2:0] STEP_TRAIL = 3'd2;
  localparam logic [2:0] STEP_CLOSE = 3'd3;
  localparam logic [2:0] STEP_DRAIN = 3'd4;

  // Wrapper timing: a read on the bus at edge e shows in bist_all0 and bist_all1 at edge e+4 (Holyoke-RGM units, Memory wrappers).
  localparam int READ_LATENCY = 4;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] TOP_ADDRESS = 9'd511;

  logic                engine_clk;
  logic                start_level;
  logic                start_previous;
  logic                start;
  logic [2:0]          step;
  logic [2:0]          element;
  logic                second_op;
  logic [8:0]          address;
  logic                element_two_ops;
  logic                element_down;
  logic                next_element_down;
  logic                op_read;
  logic                op_write;
  logic                op_value;
  logic                last_op_of_address;
  logic                last_address;
  logic [READ_LATENCY:1] check_pipe;
  logic [READ_LATENCY:1] expect_pipe;
  logic [N_MACROS-1:0] read_error;
  logic [N_MACROS-1:0] fail_flags;

  // ENGINE CLOCK
  // The engine runs only in the mbist mode; test_mode opens the gate for scan.

  rgm_clock_gate u_clock_gate (
    .clk(clk),
    .enable(mbist_mode),
    .test_enable(test_mode),
    .gclk(engine_clk)
  );

  // START EDGE

  rgm_sync u_start_sync (
    .clk(engine_clk),
    .rst_n(rst_n),
    .d(mbist_start_pin),
    .q(start_level)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_previous <= 1'b0;
    end else begin
      start_previous <= start_level;
    end
  end

  // A rising edge during a run is ignored.
  assign start = start_level & ~start_previous & mbist_mode & (step == STEP_IDLE);

  // MARCH ELEMENTS
  // Elements 0 to 5: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.

  assign element_two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign next_element_down = (element == 3'd2) | (element == 3'd3);
  assign op_read = element_two_ops ? ~second_op : (element == LAST_ELEMENT);
  assign op_write = ~op_read;
  assign last_op_of_address = ~element_two_ops | second_op;
  assign last_address = element_down ? (address == 9'd0) : (address == TOP_ADDRESS);

  // On a write the value written, on a read the value expected: r0 w1 in elements 1 and 3, r1 w0 in 2 and 4.
  assign op_value = element_two_ops & (element[0] ^ op_read);

  // SEQUENCER

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 9'd0;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (start) begin
            step <= STEP_MARCH;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= 9'd0;
          end
        end
        STEP_MARCH: begin
          if (!last_op_of_address) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= element_down ? address - 9'd1 : address + 9'd1;
            end else begin
              element <= element + 3'd1;
              address <= next_element_down ? TOP_ADDRESS : 9'd0;
              if (element == LAST_ELEMENT) begin
                step <= STEP_TRAIL;
              end
            end
          end
        end
        STEP_TRAIL: begin
          step <= STEP_CLOSE;
        end
        STEP_CLOSE: begin
          step <= STEP_DRAIN;
        end
        STEP_DRAIN: begin
          if (check_pipe == '0) begin
            step <= STEP_IDLE;
          end
        end
        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // BIST BUS
  // bist_en rises one cycle before the first access and falls one cycle after the last, so the macros see an idle cycle at each change.

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
    end else begin
      if (start) begin
        bist_en <= 1'b1;
      end else if (step == STEP_CLOSE) begin
        bist_en <= 1'b0;
      end

      if (step == STEP_MARCH) begin
        bist_we <= op_write;
        bist_re <= op_read;
        bist_addr <= address;
        bist_data <= op_value;
      end else begin
        bist_we <= 1'b0;
        bist_re <= 1'b0;
      end
    end
  end

  // EXPECTED VALUE PIPELINE
  // bist_data carries the expected value with each read; stage READ_LATENCY lines up with the wrappers' results.

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_pipe <= '0;
      expect_pipe <= '0;
    end else begin
      check_pipe <= {check_pipe[READ_LATENCY-1:1], bist_re};
      expect_pipe <= {expect_pipe[READ_LATENCY-1:1], bist_data};
    end
  end

  // RESULT CHECK

  assign read_error = expect_pipe[READ_LATENCY] ? ~bist_all1 : ~bist_all0;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_flags <= '0;
    end else if (start) begin
      fail_flags <= '0;
    end else if (check_pipe[READ_LATENCY]) begin
      fail_flags <= fail_flags | read_error;
    end
  end

  // STATUS

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_running <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      if (start) begin
        mbist_running <= 1'b1;
        mbist_done <= 1'b0;
      end else if ((step == STEP_DRAIN) && (check_pipe == '0)) begin
        mbist_running <= 1'b0;
        mbist_done <= 1'b1;
      end
      mbist_fail <= |fail_flags;
    end
  end

  // Flags past the macro count read 0.
  for (genvar i = 0; i < 15; i++) begin : g_flag
    if (i < N_MACROS) begin : g_used
      assign mbist_flags[i] = fail_flags[i];
    end else begin : g_unused
      assign mbist_flags[i] = 1'b0;
    end
  end

endmodule
