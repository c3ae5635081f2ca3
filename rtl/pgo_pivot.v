// ---------------------------------------------------------------------------
// pgo_pivot.v : reciprocal square root and divide by Newton-Raphson
// ---------------------------------------------------------------------------

module pgo_pivot (
  input         clk,
  input         scan_en,
  input         rst,
  input         start,
  input         op,
  input  [31:0] a,
  input  [31:0] b,
  output        busy,
  output        done,
  output [31:0] result
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam [31:0] NEG_ZERO      = 32'h80000000;
  localparam [31:0] ONE           = 32'h3F800000;
  localparam [31:0] HALF          = 32'h3F000000;
  localparam [31:0] THREE_EIGHTHS = 32'h3EC00000;
  localparam [31:0] CANONICAL_NAN = 32'h7FC00000;

  localparam OP_RSQRT = 1'b0;
  localparam OP_DIV   = 1'b1;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  reg  busy_r;
  reg  done_r;
  wire gclk;

  pgo_clock_gate u_gate (
    .clk     (clk),
    .en      (rst | start | busy_r | done_r),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Operand registers and step counter
  // ---------------------------------------------------------------------------

  reg        op_r;
  reg [31:0] operand_a;
  reg [31:0] operand_b;
  reg [4:0]  step;

  wire accept = start & ~busy_r;

  wire rsqrt_last = (op_r == OP_RSQRT) & (step == 5'd22);
  wire div_last   = (op_r == OP_DIV) & (step == 5'd17);
  wire last_step  = busy_r & (rsqrt_last | div_last);

  always @(posedge gclk) begin
    if (rst) begin
      busy_r <= 1'b0;
      done_r <= 1'b0;
    end else begin
      busy_r <= accept | (busy_r & ~last_step);
      done_r <= last_step;
    end
  end

  always @(posedge gclk) begin
    if (accept) begin
      op_r      <= op;
      operand_a <= a;
      operand_b <= b;
      step      <= 5'd0;
    end else if (busy_r) begin
      step <= step + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Seed tables
  // ---------------------------------------------------------------------------

  wire [7:0] exp_a = operand_a[30:23];
  wire [7:0] exp_b = operand_b[30:23];

  wire [7:0] rsqrt_index = {~exp_a[0], operand_a[22:16]};
  wire [7:0] recip_index = operand_b[22:15];

  reg [9:0] rsqrt_entry;
  reg [9:0] recip_entry;

  always @(*) begin
    case (rsqrt_index)
      8'd0   : rsqrt_entry = 10'd1020;
      8'd1   : rsqrt_entry = 10'd1012;
      8'd2   : rsqrt_entry = 10'd1004;
      8'd3   : rsqrt_entry = 10'd997;
      8'd4   : rsqrt_entry = 10'd989;
      8'd5   : rsqrt_entry = 10'd981;
      8'd6   : rsqrt_entry = 10'd974;
      8'd7   : rsqrt_entry = 10'd967;
      8'd8   : rsqrt_entry = 10'd959;
      8'd9   : rsqrt_entry = 10'd952;
      8'd10  : rsqrt_entry = 10'd945;
      8'd11  : rsqrt_entry = 10'd938;
      8'd12  : rsqrt_entry = 10'd931;
      8'd13  : rsqrt_entry = 10'd924;
      8'd14  : rsqrt_entry = 10'd917;
      8'd15  : rsqrt_entry = 10'd910;
      8'd16  : rsqrt_entry = 10'd904;
      8'd17  : rsqrt_entry = 10'd897;
      8'd18  : rsqrt_entry = 10'd890;
      8'd19  : rsqrt_entry = 10'd884;
      8'd20  : rsqrt_entry = 10'd877;
      8'd21  : rsqrt_entry = 10'd871;
      8'd22  : rsqrt_entry = 10'd865;
      8'd23  : rsqrt_entry = 10'd858;
      8'd24  : rsqrt_entry = 10'd852;
      8'd25  : rsqrt_entry = 10'd846;
      8'd26  : rsqrt_entry = 10'd840;
      8'd27  : rsqrt_entry = 10'd834;
      8'd28  : rsqrt_entry = 10'd828;
      8'd29  : rsqrt_entry = 10'd822;
      8'd30  : rsqrt_entry = 10'd816;
      8'd31  : rsqrt_entry = 10'd811;
      8'd32  : rsqrt_entry = 10'd805;
      8'd33  : rsqrt_entry = 10'd799;
      8'd34  : rsqrt_entry = 10'd794;
      8'd35  : rsqrt_entry = 10'd788;
      8'd36  : rsqrt_entry = 10'd783;
      8'd37  : rsqrt_entry = 10'd777;
      8'd38  : rsqrt_entry = 10'd772;
      8'd39  : rsqrt_entry = 10'd766;
      8'd40  : rsqrt_entry = 10'd761;
      8'd41  : rsqrt_entry = 10'd756;
      8'd42  : rsqrt_entry = 10'd750;
      8'd43  : rsqrt_entry = 10'd745;
      8'd44  : rsqrt_entry = 10'd740;
      8'd45  : rsqrt_entry = 10'd735;
      8'd46  : rsqrt_entry = 10'd730;
      8'd47  : rsqrt_entry = 10'd725;
      8'd48  : rsqrt_entry = 10'd720;
      8'd49  : rsqrt_entry = 10'd715;
      8'd50  : rsqrt_entry = 10'd710;
      8'd51  : rsqrt_entry = 10'd705;
      8'd52  : rsqrt_entry = 10'd701;
      8'd53  : rsqrt_entry = 10'd696;
      8'd54  : rsqrt_entry = 10'd691;
      8'd55  : rsqrt_entry = 10'd686;
      8'd56  : rsqrt_entry = 10'd682;
      8'd57  : rsqrt_entry = 10'd677;
      8'd58  : rsqrt_entry = 10'd673;
      8'd59  : rsqrt_entry = 10'd668;
      8'd60  : rsqrt_entry = 10'd664;
      8'd61  : rsqrt_entry = 10'd659;
      8'd62  : rsqrt_entry = 10'd655;
      8'd63  : rsqrt_entry = 10'd650;
      8'd64  : rsqrt_entry = 10'd646;
      8'd65  : rsqrt_entry = 10'd642;
      8'd66  : rsqrt_entry = 10'd637;
      8'd67  : rsqrt_entry = 10'd633;
      8'd68  : rsqrt_entry = 10'd629;
      8'd69  : rsqrt_entry = 10'd625;
      8'd70  : rsqrt_entry = 10'd621;
      8'd71  : rsqrt_entry = 10'd616;
      8'd72  : rsqrt_entry = 10'd612;
      8'd73  : rsqrt_entry = 10'd608;
      8'd74  : rsqrt_entry = 10'd604;
      8'd75  : rsqrt_entry = 10'd600;
      8'd76  : rsqrt_entry = 10'd596;
      8'd77  : rsqrt_entry = 10'd592;
      8'd78  : rsqrt_entry = 10'd588;
      8'd79  : rsqrt_entry = 10'd585;
      8'd80  : rsqrt_entry = 10'd581;
      8'd81  : rsqrt_entry = 10'd577;
      8'd82  : rsqrt_entry = 10'd573;
      8'd83  : rsqrt_entry = 10'd569;
      8'd84  : rsqrt_entry = 10'd565;
      8'd85  : rsqrt_entry = 10'd562;
      8'd86  : rsqrt_entry = 10'd558;
      8'd87  : rsqrt_entry = 10'd554;
      8'd88  : rsqrt_entry = 10'd551;
      8'd89  : rsqrt_entry = 10'd547;
      8'd90  : rsqrt_entry = 10'd544;
      8'd91  : rsqrt_entry = 10'd540;
      8'd92  : rsqrt_entry = 10'd536;
      8'd93  : rsqrt_entry = 10'd533;
      8'd94  : rsqrt_entry = 10'd529;
      8'd95  : rsqrt_entry = 10'd526;
      8'd96  : rsqrt_entry = 10'd522;
      8'd97  : rsqrt_entry = 10'd519;
      8'd98  : rsqrt_entry = 10'd516;
      8'd99  : rsqrt_entry = 10'd512;
      8'd100 : rsqrt_entry = 10'd509;
      8'd101 : rsqrt_entry = 10'd505;
      8'd102 : rsqrt_entry = 10'd502;
      8'd103 : rsqrt_entry = 10'd499;
      8'd104 : rsqrt_entry = 10'd496;
      8'd105 : rsqrt_entry = 10'd492;
      8'd106 : rsqrt_entry = 10'd489;
      8'd107 : rsqrt_entry = 10'd486;
      8'd108 : rsqrt_entry = 10'd483;
      8'd109 : rsqrt_entry = 10'd479;
      8'd110 : rsqrt_entry = 10'd476;
      8'd111 : rsqrt_entry = 10'd473;
      8'd112 : rsqrt_entry = 10'd470;
      8'd113 : rsqrt_entry = 10'd467;
      8'd114 : rsqrt_entry = 10'd464;
      8'd115 : rsqrt_entry = 10'd461;
      8'd116 : rsqrt_entry = 10'd458;
      8'd117 : rsqrt_entry = 10'd455;
      8'd118 : rsqrt_entry = 10'd452;
      8'd119 : rsqrt_entry = 10'd449;
      8'd120 : rsqrt_entry = 10'd446;
      8'd121 : rsqrt_entry = 10'd443;
      8'd122 : rsqrt_entry = 10'd440;
      8'd123 : rsqrt_entry = 10'd437;
      8'd124 : rsqrt_entry = 10'd434;
      8'd125 : rsqrt_entry = 10'd431;
      8'd126 : rsqrt_entry = 10'd428;
      8'd127 : rsqrt_entry = 10'd426;
      8'd128 : rsqrt_entry = 10'd421;
      8'd129 : rsqrt_entry = 10'd416;
      8'd130 : rsqrt_entry = 10'd410;
      8'd131 : rsqrt_entry = 10'd405;
      8'd132 : rsqrt_entry = 10'd399;
      8'd133 : rsqrt_entry = 10'd394;
      8'd134 : rsqrt_entry = 10'd389;
      8'd135 : rsqrt_entry = 10'd384;
      8'd136 : rsqrt_entry = 10'd378;
      8'd137 : rsqrt_entry = 10'd373;
      8'd138 : rsqrt_entry = 10'd368;
      8'd139 : rsqrt_entry = 10'd363;
      8'd140 : rsqrt_entry = 10'd358;
      8'd141 : rsqrt_entry = 10'd353;
      8'd142 : rsqrt_entry = 10'd349;
      8'd143 : rsqrt_entry = 10'd344;
      8'd144 : rsqrt_entry = 10'd339;
      8'd145 : rsqrt_entry = 10'd334;
      8'd146 : rsqrt_entry = 10'd330;
      8'd147 : rsqrt_entry = 10'd325;
      8'd148 : rsqrt_entry = 10'd320;
      8'd149 : rsqrt_entry = 10'd316;
      8'd150 : rsqrt_entry = 10'd312;
      8'd151 : rsqrt_entry = 10'd307;
      8'd152 : rsqrt_entry = 10'd303;
      8'd153 : rsqrt_entry = 10'd298;
      8'd154 : rsqrt_entry = 10'd294;
      8'd155 : rsqrt_entry = 10'd290;
      8'd156 : rsqrt_entry = 10'd286;
      8'd157 : rsqrt_entry = 10'd282;
      8'd158 : rsqrt_entry = 10'd277;
      8'd159 : rsqrt_entry = 10'd273;
      8'd160 : rsqrt_entry = 10'd269;
      8'd161 : rsqrt_entry = 10'd265;
      8'd162 : rsqrt_entry = 10'd261;
      8'd163 : rsqrt_entry = 10'd257;
      8'd164 : rsqrt_entry = 10'd253;
      8'd165 : rsqrt_entry = 10'd250;
      8'd166 : rsqrt_entry = 10'd246;
      8'd167 : rsqrt_entry = 10'd242;
      8'd168 : rsqrt_entry = 10'd238;
      8'd169 : rsqrt_entry = 10'd234;
      8'd170 : rsqrt_entry = 10'd231;
      8'd171 : rsqrt_entry = 10'd227;
      8'd172 : rsqrt_entry = 10'd223;
      8'd173 : rsqrt_entry = 10'd220;
      8'd174 : rsqrt_entry = 10'd216;
      8'd175 : rsqrt_entry = 10'd213;
      8'd176 : rsqrt_entry = 10'd209;
      8'd177 : rsqrt_entry = 10'd206;
      8'd178 : rsqrt_entry = 10'd202;
      8'd179 : rsqrt_entry = 10'd199;
      8'd180 : rsqrt_entry = 10'd195;
      8'd181 : rsqrt_entry = 10'd192;
      8'd182 : rsqrt_entry = 10'd189;
      8'd183 : rsqrt_entry = 10'd185;
      8'd184 : rsqrt_entry = 10'd182;
      8'd185 : rsqrt_entry = 10'd179;
      8'd186 : rsqrt_entry = 10'd176;
      8'd187 : rsqrt_entry = 10'd173;
      8'd188 : rsqrt_entry = 10'd169;
      8'd189 : rsqrt_entry = 10'd166;
      8'd190 : rsqrt_entry = 10'd163;
      8'd191 : rsqrt_entry = 10'd160;
      8'd192 : rsqrt_entry = 10'd157;
      8'd193 : rsqrt_entry = 10'd154;
      8'd194 : rsqrt_entry = 10'd151;
      8'd195 : rsqrt_entry = 10'd148;
      8'd196 : rsqrt_entry = 10'd145;
      8'd197 : rsqrt_entry = 10'd142;
      8'd198 : rsqrt_entry = 10'd139;
      8'd199 : rsqrt_entry = 10'd136;
      8'd200 : rsqrt_entry = 10'd133;
      8'd201 : rsqrt_entry = 10'd130;
      8'd202 : rsqrt_entry = 10'd127;
      8'd203 : rsqrt_entry = 10'd125;
      8'd204 : rsqrt_entry = 10'd122;
      8'd205 : rsqrt_entry = 10'd119;
      8'd206 : rsqrt_entry = 10'd116;
      8'd207 : rsqrt_entry = 10'd113;
      8'd208 : rsqrt_entry = 10'd111;
      8'd209 : rsqrt_entry = 10'd108;
      8'd210 : rsqrt_entry = 10'd105;
      8'd211 : rsqrt_entry = 10'd103;
      8'd212 : rsqrt_entry = 10'd100;
      8'd213 : rsqrt_entry = 10'd97;
      8'd214 : rsqrt_entry = 10'd95;
      8'd215 : rsqrt_entry = 10'd92;
      8'd216 : rsqrt_entry = 10'd90;
      8'd217 : rsqrt_entry = 10'd87;
      8'd218 : rsqrt_entry = 10'd84;
      8'd219 : rsqrt_entry = 10'd82;
      8'd220 : rsqrt_entry = 10'd79;
      8'd221 : rsqrt_entry = 10'd77;
      8'd222 : rsqrt_entry = 10'd74;
      8'd223 : rsqrt_entry = 10'd72;
      8'd224 : rsqrt_entry = 10'd69;
      8'd225 : rsqrt_entry = 10'd67;
      8'd226 : rsqrt_entry = 10'd65;
      8'd227 : rsqrt_entry = 10'd62;
      8'd228 : rsqrt_entry = 10'd60;
      8'd229 : rsqrt_entry = 10'd58;
      8'd230 : rsqrt_entry = 10'd55;
      8'd231 : rsqrt_entry = 10'd53;
      8'd232 : rsqrt_entry = 10'd51;
      8'd233 : rsqrt_entry = 10'd48;
      8'd234 : rsqrt_entry = 10'd46;
      8'd235 : rsqrt_entry = 10'd44;
      8'd236 : rsqrt_entry = 10'd41;
      8'd237 : rsqrt_entry = 10'd39;
      8'd238 : rsqrt_entry = 10'd37;
      8'd239 : rsqrt_entry = 10'd35;
      8'd240 : rsqrt_entry = 10'd32;
      8'd241 : rsqrt_entry = 10'd30;
      8'd242 : rsqrt_entry = 10'd28;
      8'd243 : rsqrt_entry = 10'd26;
      8'd244 : rsqrt_entry = 10'd24;
      8'd245 : rsqrt_entry = 10'd22;
      8'd246 : rsqrt_entry = 10'd20;
      8'd247 : rsqrt_entry = 10'd17;
      8'd248 : rsqrt_entry = 10'd15;
      8'd249 : rsqrt_entry = 10'd13;
      8'd250 : rsqrt_entry = 10'd11;
      8'd251 : rsqrt_entry = 10'd9;
      8'd252 : rsqrt_entry = 10'd7;
      8'd253 : rsqrt_entry = 10'd5;
      8'd254 : rsqrt_entry = 10'd3;
      8'd255 : rsqrt_entry = 10'd1;
    endcase
  end

  always @(*) begin
    case (recip_index)
      8'd0   : recip_entry = 10'd1020;
      8'd1   : recip_entry = 10'd1012;
      8'd2   : recip_entry = 10'd1004;
      8'd3   : recip_entry = 10'd996;
      8'd4   : recip_entry = 10'd989;
      8'd5   : recip_entry = 10'd981;
      8'd6   : recip_entry = 10'd973;
      8'd7   : recip_entry = 10'd966;
      8'd8   : recip_entry = 10'd958;
      8'd9   : recip_entry = 10'd951;
      8'd10  : recip_entry = 10'd943;
      8'd11  : recip_entry = 10'd936;
      8'd12  : recip_entry = 10'd929;
      8'd13  : recip_entry = 10'd921;
      8'd14  : recip_entry = 10'd914;
      8'd15  : recip_entry = 10'd907;
      8'd16  : recip_entry = 10'd900;
      8'd17  : recip_entry = 10'd893;
      8'd18  : recip_entry = 10'd886;
      8'd19  : recip_entry = 10'd879;
      8'd20  : recip_entry = 10'd872;
      8'd21  : recip_entry = 10'd865;
      8'd22  : recip_entry = 10'd859;
      8'd23  : recip_entry = 10'd852;
      8'd24  : recip_entry = 10'd845;
      8'd25  : recip_entry = 10'd838;
      8'd26  : recip_entry = 10'd832;
      8'd27  : recip_entry = 10'd825;
      8'd28  : recip_entry = 10'd819;
      8'd29  : recip_entry = 10'd812;
      8'd30  : recip_entry = 10'd806;
      8'd31  : recip_entry = 10'd800;
      8'd32  : recip_entry = 10'd793;
      8'd33  : recip_entry = 10'd787;
      8'd34  : recip_entry = 10'd781;
      8'd35  : recip_entry = 10'd775;
      8'd36  : recip_entry = 10'd768;
      8'd37  : recip_entry = 10'd762;
      8'd38  : recip_entry = 10'd756;
      8'd39  : recip_entry = 10'd750;
      8'd40  : recip_entry = 10'd744;
      8'd41  : recip_entry = 10'd738;
      8'd42  : recip_entry = 10'd732;
      8'd43  : recip_entry = 10'd727;
      8'd44  : recip_entry = 10'd721;
      8'd45  : recip_entry = 10'd715;
      8'd46  : recip_entry = 10'd709;
      8'd47  : recip_entry = 10'd703;
      8'd48  : recip_entry = 10'd698;
      8'd49  : recip_entry = 10'd692;
      8'd50  : recip_entry = 10'd687;
      8'd51  : recip_entry = 10'd681;
      8'd52  : recip_entry = 10'd675;
      8'd53  : recip_entry = 10'd670;
      8'd54  : recip_entry = 10'd665;
      8'd55  : recip_entry = 10'd659;
      8'd56  : recip_entry = 10'd654;
      8'd57  : recip_entry = 10'd648;
      8'd58  : recip_entry = 10'd643;
      8'd59  : recip_entry = 10'd638;
      8'd60  : recip_entry = 10'd633;
      8'd61  : recip_entry = 10'd627;
      8'd62  : recip_entry = 10'd622;
      8'd63  : recip_entry = 10'd617;
      8'd64  : recip_entry = 10'd612;
      8'd65  : recip_entry = 10'd607;
      8'd66  : recip_entry = 10'd602;
      8'd67  : recip_entry = 10'd597;
      8'd68  : recip_entry = 10'd592;
      8'd69  : recip_entry = 10'd587;
      8'd70  : recip_entry = 10'd582;
      8'd71  : recip_entry = 10'd577;
      8'd72  : recip_entry = 10'd572;
      8'd73  : recip_entry = 10'd567;
      8'd74  : recip_entry = 10'd562;
      8'd75  : recip_entry = 10'd558;
      8'd76  : recip_entry = 10'd553;
      8'd77  : recip_entry = 10'd548;
      8'd78  : recip_entry = 10'd543;
      8'd79  : recip_entry = 10'd539;
      8'd80  : recip_entry = 10'd534;
      8'd81  : recip_entry = 10'd529;
      8'd82  : recip_entry = 10'd525;
      8'd83  : recip_entry = 10'd520;
      8'd84  : recip_entry = 10'd516;
      8'd85  : recip_entry = 10'd511;
      8'd86  : recip_entry = 10'd507;
      8'd87  : recip_entry = 10'd502;
      8'd88  : recip_entry = 10'd498;
      8'd89  : recip_entry = 10'd493;
      8'd90  : recip_entry = 10'd489;
      8'd91  : recip_entry = 10'd485;
      8'd92  : recip_entry = 10'd480;
      8'd93  : recip_entry = 10'd476;
      8'd94  : recip_entry = 10'd472;
      8'd95  : recip_entry = 10'd468;
      8'd96  : recip_entry = 10'd463;
      8'd97  : recip_entry = 10'd459;
      8'd98  : recip_entry = 10'd455;
      8'd99  : recip_entry = 10'd451;
      8'd100 : recip_entry = 10'd447;
      8'd101 : recip_entry = 10'd443;
      8'd102 : recip_entry = 10'd438;
      8'd103 : recip_entry = 10'd434;
      8'd104 : recip_entry = 10'd430;
      8'd105 : recip_entry = 10'd426;
      8'd106 : recip_entry = 10'd422;
      8'd107 : recip_entry = 10'd418;
      8'd108 : recip_entry = 10'd414;
      8'd109 : recip_entry = 10'd410;
      8'd110 : recip_entry = 10'd407;
      8'd111 : recip_entry = 10'd403;
      8'd112 : recip_entry = 10'd399;
      8'd113 : recip_entry = 10'd395;
      8'd114 : recip_entry = 10'd391;
      8'd115 : recip_entry = 10'd387;
      8'd116 : recip_entry = 10'd383;
      8'd117 : recip_entry = 10'd380;
      8'd118 : recip_entry = 10'd376;
      8'd119 : recip_entry = 10'd372;
      8'd120 : recip_entry = 10'd369;
      8'd121 : recip_entry = 10'd365;
      8'd122 : recip_entry = 10'd361;
      8'd123 : recip_entry = 10'd358;
      8'd124 : recip_entry = 10'd354;
      8'd125 : recip_entry = 10'd350;
      8'd126 : recip_entry = 10'd347;
      8'd127 : recip_entry = 10'd343;
      8'd128 : recip_entry = 10'd340;
      8'd129 : recip_entry = 10'd336;
      8'd130 : recip_entry = 10'd333;
      8'd131 : recip_entry = 10'd329;
      8'd132 : recip_entry = 10'd326;
      8'd133 : recip_entry = 10'd322;
      8'd134 : recip_entry = 10'd319;
      8'd135 : recip_entry = 10'd315;
      8'd136 : recip_entry = 10'd312;
      8'd137 : recip_entry = 10'd308;
      8'd138 : recip_entry = 10'd305;
      8'd139 : recip_entry = 10'd302;
      8'd140 : recip_entry = 10'd298;
      8'd141 : recip_entry = 10'd295;
      8'd142 : recip_entry = 10'd292;
      8'd143 : recip_entry = 10'd288;
      8'd144 : recip_entry = 10'd285;
      8'd145 : recip_entry = 10'd282;
      8'd146 : recip_entry = 10'd279;
      8'd147 : recip_entry = 10'd275;
      8'd148 : recip_entry = 10'd272;
      8'd149 : recip_entry = 10'd269;
      8'd150 : recip_entry = 10'd266;
      8'd151 : recip_entry = 10'd263;
      8'd152 : recip_entry = 10'd259;
      8'd153 : recip_entry = 10'd256;
      8'd154 : recip_entry = 10'd253;
      8'd155 : recip_entry = 10'd250;
      8'd156 : recip_entry = 10'd247;
      8'd157 : recip_entry = 10'd244;
      8'd158 : recip_entry = 10'd241;
      8'd159 : recip_entry = 10'd238;
      8'd160 : recip_entry = 10'd235;
      8'd161 : recip_entry = 10'd232;
      8'd162 : recip_entry = 10'd229;
      8'd163 : recip_entry = 10'd226;
      8'd164 : recip_entry = 10'd223;
      8'd165 : recip_entry = 10'd220;
      8'd166 : recip_entry = 10'd217;
      8'd167 : recip_entry = 10'd214;
      8'd168 : recip_entry = 10'd211;
      8'd169 : recip_entry = 10'd208;
      8'd170 : recip_entry = 10'd205;
      8'd171 : recip_entry = 10'd202;
      8'd172 : recip_entry = 10'd200;
      8'd173 : recip_entry = 10'd197;
      8'd174 : recip_entry = 10'd194;
      8'd175 : recip_entry = 10'd191;
      8'd176 : recip_entry = 10'd188;
      8'd177 : recip_entry = 10'd185;
      8'd178 : recip_entry = 10'd183;
      8'd179 : recip_entry = 10'd180;
      8'd180 : recip_entry = 10'd177;
      8'd181 : recip_entry = 10'd174;
      8'd182 : recip_entry = 10'd172;
      8'd183 : recip_entry = 10'd169;
      8'd184 : recip_entry = 10'd166;
      8'd185 : recip_entry = 10'd164;
      8'd186 : recip_entry = 10'd161;
      8'd187 : recip_entry = 10'd158;
      8'd188 : recip_entry = 10'd156;
      8'd189 : recip_entry = 10'd153;
      8'd190 : recip_entry = 10'd150;
      8'd191 : recip_entry = 10'd148;
      8'd192 : recip_entry = 10'd145;
      8'd193 : recip_entry = 10'd142;
      8'd194 : recip_entry = 10'd140;
      8'd195 : recip_entry = 10'd137;
      8'd196 : recip_entry = 10'd135;
      8'd197 : recip_entry = 10'd132;
      8'd198 : recip_entry = 10'd130;
      8'd199 : recip_entry = 10'd127;
      8'd200 : recip_entry = 10'd124;
      8'd201 : recip_entry = 10'd122;
      8'd202 : recip_entry = 10'd119;
      8'd203 : recip_entry = 10'd117;
      8'd204 : recip_entry = 10'd115;
      8'd205 : recip_entry = 10'd112;
      8'd206 : recip_entry = 10'd110;
      8'd207 : recip_entry = 10'd107;
      8'd208 : recip_entry = 10'd105;
      8'd209 : recip_entry = 10'd102;
      8'd210 : recip_entry = 10'd100;
      8'd211 : recip_entry = 10'd97;
      8'd212 : recip_entry = 10'd95;
      8'd213 : recip_entry = 10'd93;
      8'd214 : recip_entry = 10'd90;
      8'd215 : recip_entry = 10'd88;
      8'd216 : recip_entry = 10'd86;
      8'd217 : recip_entry = 10'd83;
      8'd218 : recip_entry = 10'd81;
      8'd219 : recip_entry = 10'd79;
      8'd220 : recip_entry = 10'd76;
      8'd221 : recip_entry = 10'd74;
      8'd222 : recip_entry = 10'd72;
      8'd223 : recip_entry = 10'd69;
      8'd224 : recip_entry = 10'd67;
      8'd225 : recip_entry = 10'd65;
      8'd226 : recip_entry = 10'd63;
      8'd227 : recip_entry = 10'd60;
      8'd228 : recip_entry = 10'd58;
      8'd229 : recip_entry = 10'd56;
      8'd230 : recip_entry = 10'd54;
      8'd231 : recip_entry = 10'd51;
      8'd232 : recip_entry = 10'd49;
      8'd233 : recip_entry = 10'd47;
      8'd234 : recip_entry = 10'd45;
      8'd235 : recip_entry = 10'd43;
      8'd236 : recip_entry = 10'd41;
      8'd237 : recip_entry = 10'd38;
      8'd238 : recip_entry = 10'd36;
      8'd239 : recip_entry = 10'd34;
      8'd240 : recip_entry = 10'd32;
      8'd241 : recip_entry = 10'd30;
      8'd242 : recip_entry = 10'd28;
      8'd243 : recip_entry = 10'd26;
      8'd244 : recip_entry = 10'd24;
      8'd245 : recip_entry = 10'd21;
      8'd246 : recip_entry = 10'd19;
      8'd247 : recip_entry = 10'd17;
      8'd248 : recip_entry = 10'd15;
      8'd249 : recip_entry = 10'd13;
      8'd250 : recip_entry = 10'd11;
      8'd251 : recip_entry = 10'd9;
      8'd252 : recip_entry = 10'd7;
      8'd253 : recip_entry = 10'd5;
      8'd254 : recip_entry = 10'd3;
      8'd255 : recip_entry = 10'd1;
    endcase
  end

  wire [8:0] rsqrt_exp_sum = 9'd380 - {1'b0, exp_a};
  wire [7:0] rsqrt_exp     = rsqrt_exp_sum[8:1];
  wire [7:0] recip_exp     = (exp_b >= 8'd253) ? 8'd1 : (8'd253 - exp_b);

  wire [31:0] rsqrt_seed = {1'b0, rsqrt_exp, rsqrt_entry, 13'd0};
  wire [31:0] recip_seed = {operand_b[31], recip_exp, recip_entry, 13'd0};

  // ---------------------------------------------------------------------------
  // Special operands
  // ---------------------------------------------------------------------------

  wire zero_a = (exp_a == 8'd0);
  wire zero_b = (exp_b == 8'd0);
  wire inf_a  = (exp_a == 8'hFF) & (operand_a[22:0] == 23'd0);
  wire inf_b  = (exp_b == 8'hFF) & (operand_b[22:0] == 23'd0);
  wire nan_a  = (exp_a == 8'hFF) & ~inf_a;
  wire nan_b  = (exp_b == 8'hFF) & ~inf_b;
  wire quotient_sign = operand_a[31] ^ operand_b[31];

  reg        special;
  reg [31:0] special_value;

  always @(*) begin
    special       = 1'b1;
    special_value = CANONICAL_NAN;
    if (op_r == OP_RSQRT) begin
      if (nan_a) begin
        special_value = CANONICAL_NAN;
      end else if (zero_a) begin
        special_value = {operand_a[31], 31'h7F800000};
      end else if (operand_a[31]) begin
        special_value = CANONICAL_NAN;
      end else if (inf_a) begin
        special_value = 32'd0;
      end else begin
        special = 1'b0;
      end
    end else begin
      if (nan_a | nan_b | (inf_a & inf_b) | (zero_a & zero_b)) begin
        special_value = CANONICAL_NAN;
      end else if (inf_a | zero_b) begin
        special_value = {quotient_sign, 31'h7F800000};
      end else if (zero_a | inf_b) begin
        special_value = {quotient_sign, 31'd0};
      end else begin
        special = 1'b0;
      end
    end
  end

  reg [31:0] seed;
  reg        special_r;
  reg [31:0] special_value_r;

  always @(posedge gclk) begin
    if (busy_r & (step == 5'd0)) begin
      seed            <= (op_r == OP_DIV) ? recip_seed : rsqrt_seed;
      special_r       <= special;
      special_value_r <= special_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Step schedule
  // ---------------------------------------------------------------------------

  // Operand selects are registered one cycle ahead, so the lane inputs see
  // only an AND-OR behind flops. A result is used in the cycle it leaves the
  // lane, five cycles after issue.
  //
  //   rsqrt  1: x*y0         6: -xy*y0+1    11: e*0.375+0.5
  //         12: y0*e        17: ye*p+y0
  //   div    1: -b*y0+1      2: a*y0         6: y0*e+y0
  //          7: -b*q0+a     12: r0*y1+q0

  wire [4:0] next_step = step + 5'd1;
  wire       next_rsqrt = busy_r & (op_r == OP_RSQRT);
  wire       next_div   = busy_r & (op_r == OP_DIV);

  wire r1  = next_rsqrt & (next_step == 5'd1);
  wire r6  = next_rsqrt & (next_step == 5'd6);
  wire r11 = next_rsqrt & (next_step == 5'd11);
  wire r12 = next_rsqrt & (next_step == 5'd12);
  wire r17 = next_rsqrt & (next_step == 5'd17);
  wire d1  = next_div & (next_step == 5'd1);
  wire d2  = next_div & (next_step == 5'd2);
  wire d6  = next_div & (next_step == 5'd6);
  wire d7  = next_div & (next_step == 5'd7);
  wire d12 = next_div & (next_step == 5'd12);

  reg       issue;
  reg [4:0] select_a;
  reg [4:0] select_b;
  reg [5:0] select_c;

  always @(posedge gclk) begin
    issue       <= r1 | r6 | r11 | r12 | r17 | d1 | d2 | d6 | d7 | d12;
    select_a[0] <= r1 | d2;
    select_a[1] <= r6;
    select_a[2] <= r11 | r17 | d12;
    select_a[3] <= r12 | d6;
    select_a[4] <= d1 | d7;
    select_b[0] <= r1 | r6 | d1 | d2;
    select_b[1] <= r12;
    select_b[2] <= r17 | d12;
    select_b[3] <= d6 | d7;
    select_b[4] <= r11;
    select_c[0] <= r1 | r12 | d2;
    select_c[1] <= r6 | d1;
    select_c[2] <= r11;
    select_c[3] <= r17 | d6;
    select_c[4] <= d7;
    select_c[5] <= d12;
  end

  // ---------------------------------------------------------------------------
  // Multiply-add datapath
  // ---------------------------------------------------------------------------

  wire [31:0] lane_result;
  reg  [31:0] hold_first;
  reg  [31:0] hold_second;

  wire [31:0] lane_a = ({32{select_a[0]}} & operand_a)
                     | ({32{select_a[1]}} & {~lane_result[31], lane_result[30:0]})
                     | ({32{select_a[2]}} & lane_result)
                     | ({32{select_a[3]}} & seed)
                     | ({32{select_a[4]}} & {~operand_b[31], operand_b[30:0]});

  wire [31:0] lane_b = ({32{select_b[0]}} & seed)
                     | ({32{select_b[1]}} & hold_first)
                     | ({32{select_b[2]}} & hold_second)
                     | ({32{select_b[3]}} & lane_result)
                     | ({32{select_b[4]}} & THREE_EIGHTHS);

  wire [31:0] lane_c = ({32{select_c[0]}} & NEG_ZERO)
                     | ({32{select_c[1]}} & ONE)
                     | ({32{select_c[2]}} & HALF)
                     | ({32{select_c[3]}} & seed)
                     | ({32{select_c[4]}} & operand_a)
                     | ({32{select_c[5]}} & hold_first);

  pgo_fma_lane u_fma (
    .clk       (clk),
    .scan_en   (scan_en),
    .enable    (busy_r),
    .in_valid  (issue),
    .a         (lane_a),
    .b         (lane_b),
    .c         (lane_c),
    .out_valid (),
    .result    (lane_result)
  );

  // ---------------------------------------------------------------------------
  // Intermediate holds and result
  // ---------------------------------------------------------------------------

  wire take_first  = busy_r & (((op_r == OP_RSQRT) & (step == 5'd11)) | ((op_r == OP_DIV) & (step == 5'd7)));
  wire take_second = busy_r & (((op_r == OP_RSQRT) & (step == 5'd16)) | ((op_r == OP_DIV) & (step == 5'd11)));

  reg [31:0] result_r;

  always @(posedge gclk) begin
    if (take_first) begin
      hold_first <= lane_result;
    end
    if (take_second) begin
      hold_second <= lane_result;
    end
    if (last_step) begin
      result_r <= special_r ? special_value_r : lane_result;
    end
  end

  assign busy   = busy_r;
  assign done   = done_r;
  assign result = result_r;

endmodule
