// APB register file in the pclk domain.
// CTRL, MASK and SCALE live here and are copied into a holding register when
// the core asks for them; a write sets the pending level that makes the core
// ask. Reads of the core registers go through the status handshake and hold
// apb_ready low until the core answers, except while the core is in reset.
module apb_regs
  import chcomp_pkg::*;
(
  input  logic pclk,
  input  logic reset,
  input  logic scan_en,

  // APB
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,

  // configuration fetch, pclk side
  input  logic fetch_req,
  output logic fetch_ack,
  output logic pending,
  output logic held_enable,
  output logic [ENGINES-1:0] held_mask,
  output logic [SHIFT_W-1:0] held_shift,

  // status handshake, pclk side
  output logic status_req,
  output logic [3:0] status_index,
  input  logic status_ack,
  input  logic [31:0] status_data,
  input  logic core_alive
);

  logic gclk;
  logic write_access;

  logic ctrl_enable;
  logic [ENGINES-1:0] mask;
  logic [SHIFT_W-1:0] scale;

  logic fetch_req_sync;
  logic status_ack_sync;
  logic core_alive_sync;

  logic request;
  logic access;
  logic [3:0] index;
  logic aligned;
  logic mapped;
  logic core_register;
  logic read_only;
  logic error;
  logic immediate;
  logic [31:0] local_data;
  logic config_write;

  logic waiting;
  logic releasing;

  // crossings into pclk
  synchronizer u_fetch_req_sync (
    .clk(pclk),
    .reset(reset),
    .d(fetch_req),
    .q(fetch_req_sync)
  );

  synchronizer u_status_ack_sync (
    .clk(pclk),
    .reset(reset),
    .d(status_ack),
    .q(status_ack_sync)
  );

  // Starts at 1 after an APB reset, so a read that follows at once still waits
  // for the core and is answered, or ended with 0 when the core is in reset.
  synchronizer #(
    .RESET_VALUE(1'b1)
  ) u_core_alive_sync (
    .clk(pclk),
    .reset(reset),
    .d(core_alive),
    .q(core_alive_sync)
  );

  // A transfer is taken in its setup cycle, or in its first access cycle
  // when the setup cycle fell inside an APB reset.
  assign request = apb_sel & ~apb_ready & ~waiting;
  assign access = apb_sel & apb_enable;

  // address decode
  assign index = apb_addr[5:2];
  assign aligned = apb_addr[1:0] == 2'b00;
  assign mapped = aligned & (apb_addr[11:6] == 6'd0) & (index <= REG_ID[5:2]);
  assign core_register = (index >= REG_STATUS[5:2]) & (index <= REG_LAYER_MAX[5:2]);
  assign read_only = index >= REG_STATUS[5:2];
  assign error = ~mapped | (apb_write & read_only);
  assign immediate = apb_write | error | ~core_register | ~core_alive_sync;

  always_comb begin
    case (index)
      4'd0: local_data = 32'(ctrl_enable);
      4'd1: local_data = 32'(mask);
      4'd2: local_data = 32'(scale);
      4'd10: local_data = ID_VALUE;
      default: local_data = 32'd0;
    endcase
  end

  // Ready, error and read data are registered from the setup cycle, so a
  // transfer that needs no core answer completes in its first access cycle.
  always_ff @(posedge pclk) begin
    if (reset) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
    end else if (request & immediate) begin
      apb_ready <= 1'b1;
      apb_slverr <= error;
      apb_rdata <= (error | apb_write | core_register) ? 32'd0 : local_data;
    end else if (access & ~apb_ready & waiting & status_req & status_ack_sync) begin
      apb_ready <= 1'b1;
      apb_slverr <= 1'b0;
      apb_rdata <= status_data;
    end else if (access & ~apb_ready & waiting & ~status_req & ~core_alive_sync) begin
      apb_ready <= 1'b1;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
    end else begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
    end
  end

  // status handshake: request, answer, then wait for the acknowledge to fall
  always_ff @(posedge pclk) begin
    if (reset) begin
      waiting <= 1'b0;
      releasing <= 1'b0;
      status_req <= 1'b0;
      status_index <= 4'd0;
    end else begin
      if (request & ~immediate) begin
        waiting <= 1'b1;
        status_index <= index;
      end else if (access & apb_ready) begin
        waiting <= 1'b0;
      end

      if (status_req) begin
        if (status_ack_sync | ~core_alive_sync) begin
          status_req <= 1'b0;
          releasing <= 1'b1;
        end
      end else if (releasing) begin
        releasing <= status_ack_sync;
      end else if (waiting & ~apb_ready & core_alive_sync) begin
        status_req <= 1'b1;
      end
    end
  end

  // configuration registers on their own gated clock
  assign write_access = access & apb_write;
  assign config_write = access & apb_ready & apb_write & ~apb_slverr;

  clock_gate u_gate (
    .clk(pclk),
    .enable(write_access),
    .reset(reset),
    .test_en(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    if (reset) begin
      ctrl_enable <= CTRL_ENABLE_DEFAULT;
      mask <= MASK_DEFAULT;
      scale <= SCALE_DEFAULT;
    end else if (config_write) begin
      case (index)
        4'd0: ctrl_enable <= apb_wdata[0];
        4'd1: mask <= apb_wdata[ENGINES-1:0];
        4'd2: scale <= apb_wdata[SHIFT_W-1:0];
        default: ;
      endcase
    end
  end

  // Fetch: copy into the holding register and acknowledge. A write in the
  // same cycle keeps pending set, because the copy holds the old value.
  always_ff @(posedge pclk) begin
    if (reset) begin
      pending <= 1'b1;
      fetch_ack <= 1'b0;
      held_enable <= CTRL_ENABLE_DEFAULT;
      held_mask <= MASK_DEFAULT;
      held_shift <= SCALE_DEFAULT;
    end else begin
      if (fetch_req_sync & ~fetch_ack) begin
        fetch_ack <= 1'b1;
        held_enable <= ctrl_enable;
        held_mask <= mask;
        held_shift <= scale;
      end else if (~fetch_req_sync) begin
        fetch_ack <= 1'b0;
      end

      if (config_write & (index <= 4'd2)) begin
        pending <= 1'b1;
      end else if (fetch_req_sync & ~fetch_ack) begin
        pending <= 1'b0;
      end
    end
  end

endmodule
