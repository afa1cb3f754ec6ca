// die timing, set per test
realtime program_busy_ns [2] = '{900.0, 900.0};
realtime read_busy_ns [2] = '{700.0, 700.0};
realtime first_program_busy_ns [2] = '{0.0, 0.0};
int busy_start_cycles = 2;
realtime die_delay_ns = 3.0;
bit die_active = 0;
bit abort_allowed = 0;
int abort_until = 32'h7fff_ffff;
bit hold_busy [2] = '{0, 0};
int die_aborts = 0;
int programs_ignored = 0;

wire [1:0] dqs_pin = {fb_dqs, fa_dqs};
wire [13:0] port_lines [2];
assign port_lines[0] = {fa_wp_n, fa_dq, fa_ce_n, fa_cle, fa_ale, fa_we_n, fa_re_n};
assign port_lines[1] = {fb_wp_n, fb_dq, fb_ce_n, fb_cle, fb_ale, fb_we_n, fb_re_n};

// a weak probe on dq shows whether the card drives it
assign fa_dq = die[0].drive ? die[0].value : 8'bz;
assign fb_dq = die[1].drive ? die[1].value : 8'bz;
assign (weak0, weak1) fa_dq = die[0].probe;
assign (weak0, weak1) fb_dq = die[1].probe;
// the die may also stay busy on its own, which the bench uses to keep filled slots in the card
assign fa_rb_n = die[0].ready & ~hold_busy[0];
assign fb_rb_n = die[1].ready & ~hold_busy[1];

localparam int DIE_IDLE = 0;
localparam int DIE_PROGRAM_ADDRESS = 1;
localparam int DIE_PROGRAM_DATA = 2;
localparam int DIE_PROGRAM_CONFIRM = 3;
localparam int DIE_READ_ADDRESS = 4;
localparam int DIE_READ_CONFIRM = 5;
localparam int DIE_READ_DATA = 6;

for (genvar p = 0; p < 2; p++) begin : die
  logic drive = 0;
  logic [7:0] value = 0;
  logic [7:0] probe = 8'h55;
  logic ready = 1;

  // values seen just before each strobe edge
  wire [13:0] lines_late;
  assign #(0.001) lines_late = port_lines[p];
  realtime control_since = 0;
  realtime data_since = 0;
  always @(lines_late[4:0])
    control_since = $realtime;
  always @(lines_late[12:5])
    data_since = $realtime;

  int state = DIE_IDLE;
  int address_count = 0;
  logic [31:0] address = 0;
  logic [4095:0] data = 0;
  logic [4095:0] read_data = 0;
  int data_count = 0;
  int read_count = 0;
  bit fall_pending = 0;
  bit ce_high_seen = 1;
  int cycles_since_busy = 100;
  bit next_rise_valid = 0;
  bit next_fall_valid = 0;
  logic [7:0] next_rise_byte = 0;
  logic [7:0] next_fall_byte = 0;
  bit fall_launch_valid = 0;
  logic [7:0] fall_launch_byte = 0;
  int edges = 0;
  int idle_drives = 0;

  function automatic void die_fail(input string reason);
    bench_fail($sformatf("flash port %s: %s", p == 0 ? "A" : "B", reason));
  endfunction

  // times at which the die or the probe moved dq, for the launch edge monitor
  realtime drive_time = -1.0;
  realtime probe_time = -1.0;

  task automatic launch(input bit valid, input logic [7:0] byte_value);
    #(0.5);
    if (drive)
      drive_time = $realtime;
    drive = 0;
    #(0.5);
    probe_time = $realtime;
    probe = ~probe;
    if (valid) begin
      #(1.0);
      if (dq_seen(p) !== probe)
        die_fail($sformatf("card drives dq (0x%02x) while the die owns it", dq_seen(p)));
      #(die_delay_ns - 2.0);
      drive_time = $realtime;
      value = byte_value;
      drive = 1;
    end
  endtask

  task automatic busy_period(input bit is_program, input logic [31:0] block, input logic [4095:0] bytes);
    realtime busy_ns = is_program ? program_busy_ns[p] : read_busy_ns[p];
    if (is_program && first_program_busy_ns[p] > 0) begin
      busy_ns = first_program_busy_ns[p];
      first_program_busy_ns[p] = 0;
    end
    repeat (busy_start_cycles) @(posedge dqs_pin[p]);
    ready = 0;
    #(busy_ns);
    if (is_program)
      store.commit(block, bytes, p);
    ready = 1;
  endtask

  function automatic void abort(input string why);
    if (!abort_allowed)
      die_fail($sformatf("operation cut short in state %0d (%s)", state, why));
    else if (link_cycle > abort_until)
      die_fail($sformatf("operation cut short in state %0d (%s) after the ports should be back", state, why));
    die_aborts++;
    state = DIE_IDLE;
    fall_pending = 0;
  endfunction

  // the card must neither start nor confirm a program while its own wp_n is low. a program that a flash reset cuts
  // may see wp_n fall before ce_n rises, which the die ignores as it never gets the confirm
  int protected_cycles = 0;
  int protected_cut_cycles = 0;
  function automatic void program_cycle_protected(input logic wp_n, input string what);
    if (wp_n !== 0)
      return;
    if (protected_cycles == 0)
      die_fail($sformatf("program %s taken while wp_n is low", what));
    protected_cycles++;
  endfunction

  function automatic void command_cycle(input logic [7:0] code, input logic wp_n);
    if (code == 8'h80 || code == 8'h00) begin
      if (!ready || hold_busy[p])
        die_fail($sformatf("command 0x%02x while rb_n is low", code));
      else if (cycles_since_busy < 6)
        die_fail($sformatf("command 0x%02x %0d cycles after the last confirm", code, cycles_since_busy));
      // a read left waiting by a reset is dropped by the die
      if (state == DIE_READ_DATA && read_count == 0 && abort_allowed)
        die_aborts++;
      else if (state != DIE_IDLE)
        die_fail($sformatf("command 0x%02x inside an operation (state %0d)", code, state));
      if (!ce_high_seen)
        die_fail($sformatf("command 0x%02x without a ce_n high cycle after the last operation", code));
      ce_high_seen = 0;
      address_count = 0;
      address = 0;
      state = code == 8'h80 ? DIE_PROGRAM_ADDRESS : DIE_READ_ADDRESS;
      protected_cycles = 0;
      if (code == 8'h80)
        program_cycle_protected(wp_n, "command 0x80");
    end else if (code == 8'h10) begin
      if (state == DIE_PROGRAM_CONFIRM)
        program_cycle_protected(wp_n, "command 0x10");
      if (state != DIE_PROGRAM_CONFIRM)
        die_fail($sformatf("command 0x10 in state %0d", state));
      else if (!wp_n)
        programs_ignored++;
      else begin
        cycles_since_busy = 0;
        fork
          automatic logic [31:0] block = address;
          automatic logic [4095:0] bytes = data;
          busy_period(1, block, bytes);
        join_none
      end
      state = DIE_IDLE;
    end else if (code == 8'h30) begin
      if (state != DIE_READ_CONFIRM)
        die_fail($sformatf("command 0x30 in state %0d", state));
      cycles_since_busy = 0;
      read_count = 0;
      state = DIE_READ_DATA;
      fork
        busy_period(0, address, 0);
      join_none
    end else
      die_fail($sformatf("unknown command 0x%02x", code));
  endfunction

  always @(posedge dqs_pin[p]) begin
    logic wp_n;
    logic [7:0] dq;
    logic ce_n;
    logic cle;
    logic ale;
    logic we_n;
    logic re_n;
    bit launch_valid;
    logic [7:0] launch_byte;
    launch_valid = next_rise_valid;
    launch_byte = next_rise_byte;
    fall_launch_valid = next_fall_valid;
    fall_launch_byte = next_fall_byte;
    next_rise_valid = 0;
    next_fall_valid = 0;
    {wp_n, dq, ce_n, cle, ale, we_n, re_n} = lines_late;
    cycles_since_busy++;
    edges++;
    if (die_active) begin
      if (ce_n) begin
        if ({cle, ale, we_n, re_n} != 4'b0011)
          die_fail($sformatf("ce_n high with cle %0d ale %0d we_n %0d re_n %0d", cle, ale, we_n, re_n));
        if (!drive && dq !== probe) begin
          if (idle_drives == 0)
            die_fail($sformatf("card drives dq (0x%02x) in an idle cycle (ce_n high), first of such cycles", dq));
          idle_drives++;
        end
        if (state == DIE_PROGRAM_ADDRESS || state == DIE_PROGRAM_DATA || state == DIE_PROGRAM_CONFIRM ||
            state == DIE_READ_ADDRESS || state == DIE_READ_CONFIRM || (state == DIE_READ_DATA && read_count != 0))
          abort("ce_n high");
        ce_high_seen = 1;
        fall_pending = 0;
      end else begin
        if ($realtime - control_since < 5.999)
          die_fail($sformatf("controls changed %.3f ns before the rising edge", $realtime - control_since));
        if ({cle, ale, we_n, re_n} != 4'b0011 && {cle, ale, we_n, re_n} != 4'b0010 && $realtime - data_since < 5.999)
          die_fail($sformatf("dq changed %.3f ns before the rising edge", $realtime - data_since));
        case ({cle, ale, we_n, re_n})
          4'b1001: command_cycle(dq, wp_n);
          4'b0101: begin
            if (state != DIE_PROGRAM_ADDRESS && state != DIE_READ_ADDRESS)
              die_fail($sformatf("address cycle in state %0d", state));
            else begin
              if (state == DIE_PROGRAM_ADDRESS && !wp_n)
                protected_cut_cycles++;
              address[address_count*8 +: 8] = dq;
              address_count++;
              if (address_count == 4)
                state = state == DIE_PROGRAM_ADDRESS ? DIE_PROGRAM_DATA : DIE_READ_CONFIRM;
              data_count = 0;
            end
          end
          4'b0001: begin
            if (state != DIE_PROGRAM_DATA)
              die_fail($sformatf("write data cycle in state %0d", state));
            else begin
              if (!wp_n)
                protected_cut_cycles++;
              data[data_count*16 +: 8] = dq;
              fall_pending = 1;
            end
          end
          4'b0010: begin
            if (state != DIE_READ_DATA)
              die_fail($sformatf("read data cycle in state %0d", state));
            else if (!ready || hold_busy[p] || cycles_since_busy < 6)
              die_fail("read data cycle while the die is busy");
            else begin
              if (read_count == 0) begin
                read_data = store.read(address);
                store.note_read(address, p);
              end
              next_rise_valid = 1;
              next_rise_byte = read_data[read_count*16 +: 8];
              next_fall_valid = 1;
              next_fall_byte = read_data[read_count*16 + 8 +: 8];
              read_count++;
              if (read_count == 256)
                state = DIE_IDLE;
            end
          end
          4'b0011: ;
          default: die_fail($sformatf("cycle with cle %0d ale %0d we_n %0d re_n %0d", cle, ale, we_n, re_n));
        endcase
      end
    end
    fork
      automatic bit valid = launch_valid;
      automatic logic [7:0] byte_value = launch_byte;
      launch(valid, byte_value);
    join_none
  end

  always @(negedge dqs_pin[p]) begin
    logic [7:0] dq;
    dq = lines_late[12:5];
    if (die_active && fall_pending) begin
      if ($realtime - data_since < 5.999)
        die_fail($sformatf("dq changed %.3f ns before the falling edge", $realtime - data_since));
      data[data_count*16 + 8 +: 8] = dq;
      data_count++;
      fall_pending = 0;
      if (data_count == 256)
        state = DIE_PROGRAM_CONFIRM;
    end
    fork
      automatic bit valid = fall_launch_valid;
      automatic logic [7:0] byte_value = fall_launch_byte;
      launch(valid, byte_value);
    join_none
    fall_launch_valid = 0;
  end
end

function automatic logic [7:0] dq_seen(input int port);
  return port == 0 ? fa_dq : fb_dq;
endfunction
