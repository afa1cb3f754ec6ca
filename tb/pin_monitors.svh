int cut_data_packets = 0;

// a monitor prints its first ten failures and counts the rest
int monitor_reports [string];

function automatic void monitor_fail(input string group, input string reason);
  if (!monitor_reports.exists(group))
    monitor_reports[group] = 0;
  monitor_reports[group]++;
  if (monitor_reports[group] <= 10)
    bench_fail(reason);
  else
    failures++;
endfunction

function automatic bit same_time(input realtime first, input realtime second);
  return first - second < 0.0005 && second - first < 0.0005;
endfunction

// rst_n and test mode act on the pins at once, so changes at their edges are not judged
realtime guard_time = -1.0;
always @(rst_n or test_mode)
  guard_time = $realtime;

function automatic bit watching(input realtime changed);
  return rst_n === 1 && test_mode === 0 && !same_time(changed, guard_time);
endfunction

// transmit lane timing
realtime tx_rise_time = -1.0;
wire [16:0] lane_late;
assign #(0.001) lane_late = {tx_ctl, tx_data};

always @(posedge tx_clk)
  tx_rise_time = $realtime;

always @(lane_late) begin
  realtime changed;
  changed = $realtime - 0.001;
  if (watching(changed) && !same_time(changed, tx_rise_time))
    monitor_fail("lane timing", $sformatf("transmit lane changed to 0x%05x at %.3f ns, between rising edges of tx_clk (last at %.3f ns)",
                         lane_late, changed, tx_rise_time));
end

// transmit lane framing
bit lane_in_packet = 0;
int lane_type = 0;
int lane_sop_cycle = 0;
logic [15:0] lane_words [$];

int whole_responses = 0;
int whole_data_packets = 0;

// first words and the CRC word, for the messages
function automatic string lane_words_text();
  int size = lane_words.size();
  string text = "";
  for (int i = 0; i < size && i < 2; i++)
    text = {text, $sformatf(" 0x%04x", lane_words[i])};
  if (size > 3)
    text = {text, " ..."};
  if (size > 2)
    text = {text, $sformatf(" 0x%04x", lane_words[size - 1])};
  return size == 0 ? "no words" : text.substr(1, text.len() - 1);
endfunction

// the CRC is taken as the host takes it, so that the RTL generator is not checked against itself
function automatic void lane_packet_end(input int cycle);
  int size = lane_words.size();
  logic [15:0] crc = 16'hFFFF;
  bit crc_good;
  string packet;
  for (int i = 0; i < size - 1; i++)
    crc = crc16(crc, lane_words[i]);
  crc_good = size != 0 && crc == lane_words[size - 1];
  packet = $sformatf("of link cycle %0d, %0d words before EOP (%s)", lane_sop_cycle, size, lane_words_text());

  if (lane_type == TYPE_RSP) begin
    if (size != 3)
      bench_fail($sformatf("transmit lane: response %s, not 2 words and a CRC", packet));
    else if (!crc_good)
      bench_fail($sformatf("transmit lane: response %s, CRC word 0x%04x where its words give 0x%04x", packet,
                           lane_words[size - 1], crc));
    else
      whole_responses++;
  end else if (lane_type == TYPE_DATA) begin
    // a full data packet must match, a cut one must not, whatever the reason for the cut
    if (size == 259 && !crc_good)
      bench_fail($sformatf("transmit lane: data packet %s, CRC word 0x%04x where its words give 0x%04x", packet,
                           lane_words[size - 1], crc));
    else if (size == 259)
      whole_data_packets++;
    else if (size == 0 || size > 259)
      bench_fail($sformatf("transmit lane: data packet %s, not 258 words and a CRC", packet));
    else if (crc_good)
      bench_fail($sformatf("transmit lane: data packet %s, cut short with a matching CRC word 0x%04x", packet,
                           lane_words[size - 1]));
    else if (!reset_running(cycle))
      bench_fail($sformatf("transmit lane: data packet %s, cut short with no reset being run", packet));
    else
      cut_data_packets++;
  end else
    bench_fail($sformatf("transmit lane: packet type %0d %s", lane_type, packet));
endfunction

final
  $display("transmit lane: %0d responses and %0d full data packets with a matching CRC, %0d data packets cut with a failing CRC",
           whole_responses, whole_data_packets, cut_data_packets);

always @(negedge tx_clk) begin
  logic [16:0] word;
  word = {tx_ctl, tx_data};
  if (rst_n !== 1 || test_mode !== 0)
    lane_in_packet = 0;
  else if (word[16]) begin
    case (word[15:12])
      CODE_SOP: begin
        if (lane_in_packet)
          bench_fail($sformatf("transmit lane: packet type %0d of link cycle %0d broken off by SOP after %0d words",
                               lane_type, lane_sop_cycle, lane_words.size()));
        lane_in_packet = 1;
        lane_type = word[3:0];
        lane_sop_cycle = link_cycle;
        lane_words.delete();
      end
      CODE_EOP: begin
        if (!lane_in_packet)
          bench_fail("transmit lane: EOP outside a packet");
        else
          lane_packet_end(link_cycle);
        lane_in_packet = 0;
      end
      default:
        if (lane_in_packet) begin
          bench_fail($sformatf("transmit lane: packet type %0d of link cycle %0d broken off by 0x%05x after %0d words, with no CRC word and EOP",
                               lane_type, lane_sop_cycle, word, lane_words.size()));
          lane_in_packet = 0;
        end
    endcase
  end else if (lane_in_packet)
    lane_words.push_back(word[15:0]);
  else
    bench_fail($sformatf("transmit lane: packet word 0x%04x outside a packet", word[15:0]));
end

// no packet start under a link stop
// this check reads the stop of link_tx inside the design, which the signed-off bench must not do and a
// netlist does not have, so it is built only with -DLANE_STOP_PROBE
`ifdef LANE_STOP_PROBE
int stop_checked_starts = 0;
int stop_edge_starts = 0;
logic [1:0] stop_history = 2'b00;

// a SOP at the pins was framed two link clock edges earlier, from the stop as it was before the first of them,
// so a start framed at the edge where the stop rises is legal
always @(negedge tx_clk) begin
  logic [16:0] word;
  word = {tx_ctl, tx_data};
  if (rst_n === 1 && test_mode === 0 && word[16] && word[15:12] == CODE_SOP) begin
    stop_checked_starts++;
    if (stop_history[1] !== 1'b0)
      bench_fail($sformatf("transmit lane: packet type %0d started in link cycle %0d while the link was stopped",
                           word[3:0], link_cycle));
    else if (stop_history[0] === 1'b1)
      stop_edge_starts++;
  end
  stop_history = {stop_history[0], dut.u_core.u_link_tx.stop};
end

final
  $display("transmit lane: %0d packet starts checked against the link stop, %0d framed at the edge where it rose",
           stop_checked_starts, stop_edge_starts);
`endif

// flash port launch edges: controls and wp_n at falling strobe edges, dq at either edge
for (genvar p = 0; p < 2; p++) begin : port_watch
  realtime rise_time = -1.0;
  realtime fall_time = -1.0;
  wire [13:0] lines_late;
  assign #(0.001) lines_late = port_lines[p];

  always @(posedge dqs_pin[p])
    rise_time = $realtime;
  always @(negedge dqs_pin[p])
    fall_time = $realtime;

  function automatic void port_fail(input string reason);
    monitor_fail($sformatf("port %0d", p), $sformatf("flash port %s: %s", p == 0 ? "A" : "B", reason));
  endfunction

  always @(lines_late[4:0]) begin
    realtime changed;
    changed = $realtime - 0.001;
    if (watching(changed) && !same_time(changed, fall_time))
      port_fail($sformatf("controls (ce_n cle ale we_n re_n) changed to %b at %.3f ns, not at a falling strobe edge",
                          lines_late[4:0], changed));
  end

  always @(lines_late[13]) begin
    realtime changed;
    changed = $realtime - 0.001;
    if (watching(changed) && !same_time(changed, fall_time))
      port_fail($sformatf("wp_n changed to %b at %.3f ns, not at a falling strobe edge", lines_late[13], changed));
  end

  // changes made by the die or by the probe are not the card's
  always @(lines_late[12:5]) begin
    realtime changed;
    changed = $realtime - 0.001;
    if (watching(changed) && !die[p].drive && !same_time(changed, die[p].drive_time) &&
        !same_time(changed, die[p].probe_time) && !same_time(changed, rise_time) && !same_time(changed, fall_time))
      port_fail($sformatf("dq changed to 0x%02x at %.3f ns, between strobe edges", lines_late[12:5], changed));
  end
end
