`timescale 1ns/1ps

module wsq_tb_host
  import wsq_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_reg_n,
  input  logic        rst_core_n,
  output logic        req,
  output logic        write,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  localparam int TIMEOUT = 400;

  typedef enum int {IDLE, SETTLE, REQUEST, RELEASE} phase_t;

  // one access at a time, asked for by start() and finished when done is set
  bit requested;
  bit done;
  bit is_write;
  bit abort;
  logic [15:0] address;
  logic [31:0] value;
  logic [31:0] result;
  bit ok;
  phase_t phase;
  int waited;

  // reg_write_i, reg_addr_i and reg_wdata_i may reach their pins after the reg_clk edge that raises
  // reg_req_i, each by its own delay in ns: a random one up to skew_max, or that of late_input for
  // the next access alone
  real skew_max;
  int late_input;
  real late_ns;
  real write_delay;
  real addr_delay;
  real data_delay;
  event inputs_late;

  bit ack_before;
  bit req_before;
  int reset_edges;
  bit power_on;
  int accesses;
  event acknowledged;

  initial begin
    requested = 0;
    done = 0;
    is_write = 0;
    abort = 1;
    address = '0;
    value = '0;
    result = '0;
    ok = 0;
    phase = IDLE;
    waited = 0;
    ack_before = 0;
    req_before = 0;
    reset_edges = 0;
    power_on = 1;
    accesses = 0;
    skew_max = 0.0;
    late_input = -1;
    late_ns = 0.0;
    req = 0;
    write = 0;
    addr = '0;
    wdata = '0;
  end

  function automatic void start(bit write_access, logic [15:0] target, logic [31:0] data,
                                bit abort_on_reset);
    if (busy()) fail("register host asked for two accesses at once");
    requested = 1;
    done = 0;
    ok = 0;
    is_write = write_access;
    address = target;
    value = data;
    abort = abort_on_reset;
  endfunction

  // the next access drives one input late: 0 reg_write_i, 1 reg_addr_i, 2 reg_wdata_i
  function automatic void delay_next(int input_index, real ns);
    late_input = input_index;
    late_ns = ns;
  endfunction

  function automatic real draw_delay(int input_index);
    if (late_input >= 0) return input_index == late_input ? late_ns : 0.0;
    if (skew_max <= 0.0) return 0.0;
    return real'($urandom_range(int'(skew_max * 1000.0))) / 1000.0;
  endfunction

  function automatic bit busy();
    return requested || phase != IDLE;
  endfunction

  function automatic void finish(bit success);
    req <= 1'b0;
    phase = IDLE;
    done = 1;
    ok = success;
    if (success) accesses++;
  endfunction

  always @(posedge clk) begin
    waited++;
    case (phase)
      IDLE: begin
        if (requested) begin
          requested = 0;
          waited = 0;
          phase = SETTLE;
        end
      end
      default: ;
    endcase
    case (phase)
      SETTLE: begin
        if (!ack) begin
          req <= 1'b1;
          write_delay = draw_delay(0);
          addr_delay = draw_delay(1);
          data_delay = draw_delay(2);
          late_input = -1;
          if (write_delay == 0.0) write <= is_write;
          if (addr_delay == 0.0) addr <= address;
          if (data_delay == 0.0) wdata <= value;
          if (write_delay > 0.0 || addr_delay > 0.0 || data_delay > 0.0) -> inputs_late;
          waited = 0;
          phase = REQUEST;
        end else if (waited > TIMEOUT) begin
          fail($sformatf("register port: reg_ack_o stays high before an access to %04h", address));
          finish(0);
        end
      end
      REQUEST: begin
        if (abort && !rst_reg_n) begin
          finish(0);
        end else if (ack) begin
          result = rdata;
          -> acknowledged;
          req <= 1'b0;
          waited = 0;
          phase = RELEASE;
        end else if (waited > TIMEOUT) begin
          fail($sformatf("register port: no acknowledge for %s of %04h",
                         is_write ? "a write" : "a read", address));
          finish(0);
        end
      end
      RELEASE: begin
        if (!ack) begin
          finish(1);
        end else if (waited > TIMEOUT) begin
          fail($sformatf("register port: reg_ack_o stays high after the request of %04h",
                         address));
          finish(0);
        end
      end
      default: ;
    endcase
  end

  // a late input keeps its previous value until its delay has passed
  always @(inputs_late) begin
    fork
      if (write_delay > 0.0) begin
        #(write_delay);
        write <= is_write;
      end
      if (addr_delay > 0.0) begin
        #(addr_delay);
        addr <= address;
      end
      if (data_delay > 0.0) begin
        #(data_delay);
        wdata <= value;
      end
    join
  end

  always @(posedge clk) begin
    if (!rst_reg_n || !rst_core_n) begin
      if (!power_on && reset_edges >= 1 && ack) fail("reg_ack_o high in reset");
      reset_edges <= reset_edges + 1;
    end else begin
      reset_edges <= 0;
      power_on <= 0;
      if (ack && !ack_before && !req_before && !power_on) fail("reg_ack_o rose without a request");
    end
    ack_before <= ack;
    req_before <= req;
  end

endmodule
