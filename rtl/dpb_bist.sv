// Memory BIST controller

module dpb_bist
  import dpb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // control
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic [SRAMS-1:0]  result,
  input  logic [SRAMS-1:0]  fail,
  output logic              hold,
  output logic              flags_clear,

  // collar bus
  output logic              bist_en,
  output logic              bist_op_valid,
  output logic              bist_op_write,
  output logic              bist_op_read,
  output logic [8:0]        bist_addr,
  output logic              bist_value,
  output logic              bist_clear
);

  // Wait this many cycles around each change of bist_en. It covers the
  // datasheet's quiet edges around A_BIST_EN, the collar's register, the
  // last compare two edges after a coefficient read, and the functional
  // accesses that hold stops.
  localparam int GUARD = 8;
  localparam int LAST_ELEMENT = 5;

  // Let the input queue drain for this many cycles after busy rises, which
  // stops new voltages: 16 entries, the bus register and the lane's write.
  // A voltage taken before the start is then written before BIST clears
  // every word and flag, instead of after it.
  localparam int SETTLE = 24;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE_QUEUE,
    PREPARE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE
  } state_t;

  state_t     state;
  logic [4:0] wait_count;
  logic       wait_over;
  logic       settled;
  logic [2:0] element;
  logic [8:0] address;
  logic       second;
  logic       gap;
  logic       pair;
  logic       descending;
  logic       last_address;
  logic       op_write;
  logic       op_value;

  assign wait_over = wait_count == 5'(GUARD - 1);
  assign settled = wait_count == 5'(SETTLE - 1);

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign pair = (element != 3'd0) && (element != 3'(LAST_ELEMENT));
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_address = descending ? (address == 9'd0) : (address == 9'h1FF);
  assign op_write = (element == 3'd0) || second;
  assign op_value = ((element == 3'd1) || (element == 3'd3)) ? second : (((element == 3'd2) || (element == 3'd4)) && !second);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      result <= '0;
      hold <= 1'b0;
      flags_clear <= 1'b0;
      wait_count <= 5'd0;
      element <= 3'd0;
      address <= 9'd0;
      second <= 1'b0;
      gap <= 1'b0;
      bist_en <= 1'b0;
      bist_op_valid <= 1'b0;
      bist_op_write <= 1'b0;
      bist_op_read <= 1'b0;
      bist_addr <= 9'd0;
      bist_value <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      flags_clear <= 1'b0;
      case (state)

        // take the start, clear the results
        IDLE: begin
          if (start) begin
            state <= SETTLE_QUEUE;
            busy <= 1'b1;
            done <= 1'b0;
            result <= '0;
            bist_clear <= 1'b1;
            wait_count <= 5'd0;
          end
        end

        // drain the queue, then stop the functional accesses
        SETTLE_QUEUE: begin
          wait_count <= wait_count + 5'd1;
          if (settled) begin
            wait_count <= 5'd0;
            state <= PREPARE;
            hold <= 1'b1;
          end
        end

        // Clear the collars while hold stops the functional accesses, then
        // switch every SRAM to its BIST port.
        PREPARE: begin
          wait_count <= wait_count + 5'd1;
          if (wait_over) begin
            wait_count <= 5'd0;
            state <= ENTER;
            bist_clear <= 1'b0;
            bist_en <= 1'b1;
          end
        end

        // stay quiet after the switch
        ENTER: begin
          wait_count <= wait_count + 5'd1;
          if (wait_over) begin
            wait_count <= 5'd0;
            state <= MARCH;
            element <= 3'd0;
            address <= 9'd0;
            second <= 1'b0;
            gap <= 1'b0;
          end
        end

        // Issue one operation every second cycle, so that no SRAM is read at
        // two consecutive edges and the 21 SRAMs together stay near the
        // access rate of a full-load step.
        MARCH: begin
          gap <= !gap;
          bist_op_valid <= !gap;
          if (!gap) begin
            bist_op_write <= op_write;
            bist_op_read <= !op_write;
            bist_addr <= address;
            bist_value <= op_value;
          end else if (pair && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element == 3'(LAST_ELEMENT)) begin
              state <= DRAIN;
            end else begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 9'h1FF : 9'd0;
            end
          end
        end

        // take the results after the last compare, switch back
        DRAIN: begin
          wait_count <= wait_count + 5'd1;
          if (wait_over) begin
            wait_count <= 5'd0;
            state <= LEAVE;
            result <= fail;
            bist_en <= 1'b0;
            flags_clear <= 1'b1;
          end
        end

        // stay quiet after the switch, then release the functional side
        LEAVE: begin
          wait_count <= wait_count + 5'd1;
          if (wait_over) begin
            wait_count <= 5'd0;
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            hold <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

endmodule
