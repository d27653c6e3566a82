module fb_regs (
  input  logic        clk_core,
  input  logic        cfg_rst_n,
  input  logic        core_rst_n,

  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [6:0]  cmd_addr,
  input  logic [7:0]  cmd_wdata,
  output logic [7:0]  rsp_data,

  output logic        enable,
  output logic        core_soft_reset,
  output logic        host_soft_reset,
  output logic [7:0]  r_cfg,
  output logic [7:0]  q0_cfg,
  output logic [7:0]  q1_cfg,
  output logic [7:0]  gamma_cfg,
  output logic [7:0]  cont_limit_cfg,
  output logic [7:0]  p00_init_cfg,
  output logic [7:0]  p11_init_cfg,
  output logic [2:0]  miss_limit_cfg,
  output logic [11:0] rx_cfg,
  output logic        rx_enable,
  output logic        rx_train,
  output logic        rx_reset,
  output logic        irq,

  input  logic        rx_locked,
  input  logic        sweep_busy,
  input  logic        ev_profile,
  input  logic        ev_drop_column,
  input  logic        ev_drop_profile,
  input  logic        ev_overflow,
  input  logic        ev_aborted,
  input  logic        ev_short,
  input  logic        ev_overlong,
  input  logic        ev_rx_error,
  input  logic        ev_trigger,
  input  logic        ev_profile_done,
  input  logic        fifo_ready,
  input  logic [6:0]  fifo_level
);

  localparam logic [6:0] ADDR_ID             = 7'h00;
  localparam logic [6:0] ADDR_VERSION        = 7'h01;
  localparam logic [6:0] ADDR_CTRL           = 7'h02;
  localparam logic [6:0] ADDR_STATUS         = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE     = 7'h04;
  localparam logic [6:0] ADDR_MEAS_NOISE     = 7'h05;
  localparam logic [6:0] ADDR_PROC_NOISE_POS = 7'h06;
  localparam logic [6:0] ADDR_PROC_NOISE_VEL = 7'h07;
  localparam logic [6:0] ADDR_GATE           = 7'h08;
  localparam logic [6:0] ADDR_CONT_LIMIT     = 7'h09;
  localparam logic [6:0] ADDR_P00_INIT       = 7'h0A;
  localparam logic [6:0] ADDR_P11_INIT       = 7'h0B;
  localparam logic [6:0] ADDR_MISS_LIMIT     = 7'h0C;
  localparam logic [6:0] ADDR_RX_CFG_LO      = 7'h0D;
  localparam logic [6:0] ADDR_RX_CFG_HI      = 7'h0E;
  localparam logic [6:0] ADDR_RX_CTRL        = 7'h0F;
  localparam logic [6:0] ADDR_RX_STATUS      = 7'h10;
  localparam logic [6:0] ADDR_PROFILES_LO    = 7'h11;
  localparam logic [6:0] ADDR_PROFILES_HI    = 7'h12;
  localparam logic [6:0] ADDR_DROP_COLS_LO   = 7'h13;
  localparam logic [6:0] ADDR_DROP_COLS_HI   = 7'h14;
  localparam logic [6:0] ADDR_DROP_PROFILES  = 7'h15;
  localparam logic [6:0] ADDR_FIFO_PEAK      = 7'h16;

  localparam logic [7:0] CHIP_ID = 8'hFB;
  localparam logic [7:0] CHIP_VERSION = 8'h01;

  logic write;
  logic read;

  assign write = cmd_valid & cmd_write;
  assign read = cmd_valid & ~cmd_write;

  // configuration, cleared by the chip reset only
  logic [7:0] irq_enable;

  always_ff @(posedge clk_core or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      enable <= 1'b0;
      core_soft_reset <= 1'b0;
      host_soft_reset <= 1'b0;
      irq_enable <= 8'h00;
      r_cfg <= 8'h10;
      q0_cfg <= 8'h04;
      q1_cfg <= 8'h01;
      gamma_cfg <= 8'h90;
      cont_limit_cfg <= 8'h20;
      p00_init_cfg <= 8'h40;
      p11_init_cfg <= 8'h40;
      miss_limit_cfg <= 3'd4;
      rx_cfg <= 12'h000;
      rx_enable <= 1'b0;
      rx_train <= 1'b0;
      rx_reset <= 1'b0;
    end else if (write) begin
      case (cmd_addr)
        ADDR_CTRL: begin
          enable <= cmd_wdata[0];
          core_soft_reset <= cmd_wdata[1];
          host_soft_reset <= cmd_wdata[2];
        end
        ADDR_IRQ_ENABLE: irq_enable <= cmd_wdata;
        ADDR_MEAS_NOISE: r_cfg <= cmd_wdata;
        ADDR_PROC_NOISE_POS: q0_cfg <= cmd_wdata;
        ADDR_PROC_NOISE_VEL: q1_cfg <= cmd_wdata;
        ADDR_GATE: gamma_cfg <= cmd_wdata;
        ADDR_CONT_LIMIT: cont_limit_cfg <= cmd_wdata;
        ADDR_P00_INIT: p00_init_cfg <= cmd_wdata;
        ADDR_P11_INIT: p11_init_cfg <= cmd_wdata;
        ADDR_MISS_LIMIT: miss_limit_cfg <= cmd_wdata[2:0];
        ADDR_RX_CFG_LO: rx_cfg[7:0] <= cmd_wdata;
        ADDR_RX_CFG_HI: rx_cfg[11:8] <= cmd_wdata[3:0];
        ADDR_RX_CTRL: begin
          rx_enable <= cmd_wdata[0];
          rx_train <= cmd_wdata[1];
          rx_reset <= cmd_wdata[2];
        end
        default: ;
      endcase
    end
  end

  // status and counters, cleared with the datapath
  logic [7:0]  status;
  logic [7:0]  status_set;
  logic [7:0]  status_clear;
  logic [15:0] profiles;
  logic [7:0]  profiles_high;
  logic [15:0] dropped_columns;
  logic [7:0]  dropped_columns_high;
  logic [7:0]  dropped_profiles;
  logic [6:0]  fifo_peak;

  assign status_set = {ev_profile_done, ev_trigger, ev_rx_error, ev_overlong, ev_short, ev_drop_profile, ev_aborted, ev_overflow};
  assign status_clear = (write && cmd_addr == ADDR_STATUS) ? cmd_wdata : 8'h00;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status <= 8'h00;
      profiles <= 16'd0;
      profiles_high <= 8'h00;
      dropped_columns <= 16'd0;
      dropped_columns_high <= 8'h00;
      dropped_profiles <= 8'h00;
      fifo_peak <= 7'd0;
      irq <= 1'b0;
    end else begin
      // a hardware set wins over a clear in the same cycle
      status <= (status & ~status_clear) | status_set;

      if (ev_profile) begin
        profiles <= profiles + 16'd1;
      end

      if (ev_drop_column && dropped_columns != 16'hFFFF) begin
        dropped_columns <= dropped_columns + 16'd1;
      end

      if (ev_drop_profile && dropped_profiles != 8'hFF) begin
        dropped_profiles <= dropped_profiles + 8'd1;
      end

      // the level is not read while the write side is not ready, as its reset is spreading
      if (fifo_ready && fifo_level > fifo_peak) begin
        fifo_peak <= fifo_level;
      end

      if (read && cmd_addr == ADDR_PROFILES_LO) begin
        profiles_high <= profiles[15:8];
      end

      if (read && cmd_addr == ADDR_DROP_COLS_LO) begin
        dropped_columns_high <= dropped_columns[15:8];
      end

      irq <= |(status & irq_enable);
    end
  end

  // read data
  logic [7:0] read_value;

  always_comb begin
    case (cmd_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_VERSION: read_value = CHIP_VERSION;
      ADDR_CTRL: read_value = {5'd0, host_soft_reset, core_soft_reset, enable};
      ADDR_STATUS: read_value = status;
      ADDR_IRQ_ENABLE: read_value = irq_enable;
      ADDR_MEAS_NOISE: read_value = r_cfg;
      ADDR_PROC_NOISE_POS: read_value = q0_cfg;
      ADDR_PROC_NOISE_VEL: read_value = q1_cfg;
      ADDR_GATE: read_value = gamma_cfg;
      ADDR_CONT_LIMIT: read_value = cont_limit_cfg;
      ADDR_P00_INIT: read_value = p00_init_cfg;
      ADDR_P11_INIT: read_value = p11_init_cfg;
      ADDR_MISS_LIMIT: read_value = {5'd0, miss_limit_cfg};
      ADDR_RX_CFG_LO: read_value = rx_cfg[7:0];
      ADDR_RX_CFG_HI: read_value = {4'd0, rx_cfg[11:8]};
      ADDR_RX_CTRL: read_value = {5'd0, rx_reset, rx_train, rx_enable};
      ADDR_RX_STATUS: read_value = {6'd0, sweep_busy, rx_locked};
      ADDR_PROFILES_LO: read_value = profiles[7:0];
      ADDR_PROFILES_HI: read_value = profiles_high;
      ADDR_DROP_COLS_LO: read_value = dropped_columns[7:0];
      ADDR_DROP_COLS_HI: read_value = dropped_columns_high;
      ADDR_DROP_PROFILES: read_value = dropped_profiles;
      ADDR_FIFO_PEAK: read_value = {1'b0, fifo_peak};
      default: read_value = 8'h00;
    endcase
  end

  // held until the next read, because the spi side samples it after the acknowledge
  always_ff @(posedge clk_core or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      rsp_data <= 8'h00;
    end else if (read) begin
      rsp_data <= read_value;
    end
  end

endmodule
