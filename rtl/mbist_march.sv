// March C- controller for the SRAM wrappers on one MBIST bus.
module mbist_march #(
  parameter int ADDR_W = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       done,
  output logic       fail,

  // MBIST BUS
  output logic       mbist_en,
  output logic       mbist_we,
  output logic       mbist_re,
  output logic [7:0] mbist_addr,
  output logic       mbist_data,
  output logic       mbist_checker,
  input  logic       err
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] DRAIN_CYCLES = 2'd2;     // err arrives two cycles after the last read

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    DONE
  } state_t;

  state_t            state;
  logic [2:0]        element;                     // 0 to 5 in March C- order
  logic              second;                      // second operation of a read-write pair
  logic [ADDR_W-1:0] index;                       // address count, ascending in every element
  logic              checkerboard;
  logic [1:0]        drain_count;

  logic              element_pair;
  logic              element_down;
  logic              op_write;
  logic              op_data;
  logic              element_end;
  logic              index_end;
  logic [ADDR_W-1:0] op_addr;

  // OPERATION DECODE
  // Elements 1 to 4 are read-write pairs. Elements 1 and 3 read 0 and write 1,
  // elements 2 and 4 read 1 and write 0. Element 0 writes 0 and element 5 reads 0.
  assign element_pair = (element != 3'd0) && (element != LAST_ELEMENT);
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign op_write     = (element == 3'd0) || second;
  assign op_data      = element_pair && (second ^ ~element[0]);
  assign element_end  = !element_pair || second;
  assign index_end    = &index;
  assign op_addr      = element_down ? ~index : index;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      element      <= 3'd0;
      second       <= 1'b0;
      index        <= '0;
      checkerboard <= 1'b0;
      drain_count  <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          element      <= 3'd0;
          second       <= 1'b0;
          index        <= '0;
          checkerboard <= 1'b0;
          if (start) begin
            state <= RUN;
          end
        end

        RUN: begin
          second <= element_pair && !second;
          if (element_end) begin
            index <= index + 1'b1;
            if (index_end) begin
              if (element == LAST_ELEMENT) begin
                element      <= 3'd0;
                checkerboard <= 1'b1;
                if (checkerboard) begin
                  state <= DRAIN;
                end
              end else begin
                element <= element + 3'd1;
              end
            end
          end
          drain_count <= 2'd0;
        end

        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == DRAIN_CYCLES) begin
            state <= DONE;
          end
        end

        DONE: begin
          if (!start) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BUS REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_en      <= 1'b0;
      mbist_we      <= 1'b0;
      mbist_re      <= 1'b0;
      mbist_addr    <= 8'd0;
      mbist_data    <= 1'b0;
      mbist_checker <= 1'b0;
    end else begin
      mbist_en      <= (state == RUN) || (state == DRAIN);
      mbist_we      <= (state == RUN) && op_write;
      mbist_re      <= (state == RUN) && !op_write;
      mbist_addr    <= 8'(op_addr);
      mbist_data    <= op_data;
      mbist_checker <= checkerboard;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (state == IDLE && start) begin
      fail <= 1'b0;
    end else if (state == RUN || state == DRAIN) begin
      fail <= fail | err;
    end
  end

  assign done = (state == DONE);

  // BUS CHECKS
  one_operation : assert property (@(posedge clk) disable iff (!rst_n)
    !(mbist_we && mbist_re));

  bus_owned : assert property (@(posedge clk) disable iff (!rst_n)
    mbist_en || !(mbist_we || mbist_re));

endmodule
