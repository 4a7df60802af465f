package voxelizer_reference;

  localparam int UNIT = 65536;

  localparam logic [2:0] KIND_JOB = 3'd0;
  localparam logic [2:0] KIND_WRITE = 3'd1;
  localparam logic [2:0] KIND_READ = 3'd2;

  localparam logic [1:0] OUT_RECORD = 2'd0;
  localparam logic [1:0] OUT_END = 2'd1;
  localparam logic [1:0] OUT_REGISTER = 2'd2;

  localparam logic [7:0] ADDRESS_ORIGIN_X = 8'h00;
  localparam logic [7:0] ADDRESS_ORIGIN_Y = 8'h01;
  localparam logic [7:0] ADDRESS_ORIGIN_Z = 8'h02;
  localparam logic [7:0] ADDRESS_DEPTH = 8'h03;
  localparam logic [7:0] ADDRESS_JOB_COUNT = 8'h10;
  localparam logic [7:0] ADDRESS_RECORD_COUNT = 8'h11;
  localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h12;
  localparam logic [7:0] ADDRESS_EXPANSION_COUNT = 8'h13;
  localparam logic [7:0] ADDRESS_LANE_COUNT = 8'h14;

  typedef struct packed {
    logic [17:0] origin_x;
    logic [17:0] origin_y;
    logic [17:0] origin_z;
    logic [3:0] depth;
  } settings_t;

  typedef struct packed {
    logic [23:0] key;
    logic [7:0] mask;
  } record_t;

  localparam settings_t SETTINGS_RESET = '{origin_x: 18'd0, origin_y: 18'd0, origin_z: 18'd0, depth: 4'd9};

  function automatic longint wrap_signed(input longint value, input int bits);
    longint field;
    field = value & ((64'sd1 <<< bits) - 1);
    if (field[bits - 1])
      field = field - (64'sd1 <<< bits);
    return field;
  endfunction

  function automatic longint wrap_unsigned(input longint value, input int bits);
    return value & ((64'sd1 <<< bits) - 1);
  endfunction

  function automatic longint magnitude(input longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint origin_of(input settings_t settings, input int axis);
    case (axis)
      0: return wrap_signed(longint'(settings.origin_x), 18);
      1: return wrap_signed(longint'(settings.origin_y), 18);
      default: return wrap_signed(longint'(settings.origin_z), 18);
    endcase
  endfunction

  // beat builders

  function automatic logic [127:0] header(input bit start, input logic [1:0] index, input logic [2:0] kind);
    logic [127:0] beat;
    beat = '0;
    beat[127] = start;
    beat[126:125] = index;
    beat[124:122] = kind;
    return beat;
  endfunction

  function automatic logic [127:0] write_beat(input logic [7:0] address, input logic [31:0] value);
    logic [127:0] beat;
    beat = header(1'b1, 2'd0, KIND_WRITE);
    beat[119:112] = address;
    beat[31:0] = value;
    return beat;
  endfunction

  function automatic logic [127:0] read_beat(input logic [7:0] address, input logic [7:0] tag);
    logic [127:0] beat;
    beat = header(1'b1, 2'd0, KIND_READ);
    beat[119:112] = address;
    beat[111:104] = tag;
    return beat;
  endfunction

  // rotation holds R[i][j] at index 3i + j
  function automatic void job_beats(input logic [7:0] tag, input longint center[3], input longint half[3],
                                    input longint rotation[9], output logic [127:0] beats[3]);
    beats[0] = header(1'b1, 2'd0, KIND_JOB);
    beats[1] = header(1'b0, 2'd1, KIND_JOB);
    beats[2] = header(1'b0, 2'd2, KIND_JOB);
    beats[0][119:112] = tag;
    for (int m = 0; m < 3; m++) begin
      beats[0][18 * m +: 18] = center[m][17:0];
      beats[0][54 + 18 * m +: 18] = half[m][17:0];
      beats[1][18 * m +: 18] = rotation[m][17:0];
      beats[1][54 + 18 * m +: 18] = rotation[3 + m][17:0];
      beats[2][18 * m +: 18] = rotation[6 + m][17:0];
    end
  endfunction

  function automatic logic [63:0] output_beat(input logic [1:0] kind, input bit first, input logic [7:0] address,
                                              input logic [7:0] tag, input logic [31:0] value);
    logic [63:0] beat;
    beat = '0;
    beat[63:62] = kind;
    beat[61] = first;
    beat[55:48] = address;
    beat[47:40] = tag;
    beat[31:0] = value;
    return beat;
  endfunction

  // job arithmetic

  function automatic void expand_job(input logic [127:0] beat0, input logic [127:0] beat1, input logic [127:0] beat2,
                                     input settings_t settings, output record_t records[$], output int expansions);
    longint center[3];
    longint half[3];
    longint rotation[3][3];
    longint offset[3];
    longint entry[15][3];
    int sign[15][3];
    bit present[15][3];
    longint norm[15];
    longint radius[15];
    longint base[10][15];
    longint projection[15];
    longint sum;
    longint step;
    longint term;
    int next_child[10];
    logic [7:0] mask[10];
    logic [23:0] key[10];
    int depth;
    int level;
    int child;
    int child_level;
    bit survives;

    records = {};
    depth = int'(settings.depth);

    for (int m = 0; m < 3; m++) begin
      center[m] = wrap_signed(longint'(beat0[18 * m +: 18]), 18);
      half[m] = longint'(beat0[54 + 18 * m +: 18]);
      rotation[0][m] = wrap_signed(longint'(beat1[18 * m +: 18]), 18);
      rotation[1][m] = wrap_signed(longint'(beat1[54 + 18 * m +: 18]), 18);
      rotation[2][m] = wrap_signed(longint'(beat2[18 * m +: 18]), 18);
      offset[m] = center[m] - origin_of(settings, m) - UNIT;
    end

    // axes
    for (int k = 0; k < 15; k++)
      for (int m = 0; m < 3; m++) begin
        entry[k][m] = 0;
        sign[k][m] = 1;
        present[k][m] = 1'b0;
      end
    for (int i = 0; i < 3; i++) begin
      entry[i][i] = UNIT;
      present[i][i] = 1'b1;
    end
    for (int j = 0; j < 3; j++)
      for (int m = 0; m < 3; m++) begin
        entry[3 + j][m] = rotation[m][j];
        present[3 + j][m] = 1'b1;
      end
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++) begin
        entry[6 + 3 * i + j][(i + 1) % 3] = rotation[(i + 2) % 3][j];
        sign[6 + 3 * i + j][(i + 1) % 3] = -1;
        present[6 + 3 * i + j][(i + 1) % 3] = 1'b1;
        entry[6 + 3 * i + j][(i + 2) % 3] = rotation[(i + 1) % 3][j];
        present[6 + 3 * i + j][(i + 2) % 3] = 1'b1;
      end

    // setup
    for (int k = 0; k < 15; k++) begin
      norm[k] = 0;
      sum = 0;
      for (int m = 0; m < 3; m++)
        if (present[k][m]) begin
          norm[k] += magnitude(entry[k][m]);
          sum += sign[k][m] * entry[k][m] * offset[m];
        end
      base[0][k] = wrap_signed(sum >>> 16, 18);
    end
    for (int i = 0; i < 3; i++) begin
      radius[i] = wrap_unsigned((half[0] * magnitude(rotation[i][0]) + half[1] * magnitude(rotation[i][1])
                                 + half[2] * magnitude(rotation[i][2])) >> 16, 18);
      radius[3 + i] = half[i];
    end
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        radius[6 + 3 * i + j] = wrap_unsigned((half[(j + 1) % 3] * magnitude(rotation[i][(j + 2) % 3])
                                               + half[(j + 2) % 3] * magnitude(rotation[i][(j + 1) % 3])) >> 16, 18);

    // depth-first walk in child order gives records in ascending key order
    expansions = 1;
    level = 0;
    next_child[0] = 0;
    mask[0] = '0;
    key[0] = '0;
    while (level >= 0) begin
      if (next_child[level] == 8) begin
        if (level == depth - 1 && mask[level] != 0)
          records.push_back('{key: key[level], mask: mask[level]});
        level--;
        continue;
      end
      child = next_child[level];
      next_child[level]++;
      child_level = level + 1;
      survives = 1'b1;
      for (int k = 0; k < 15; k++) begin
        step = 0;
        for (int m = 0; m < 3; m++)
          if (present[k][m]) begin
            term = sign[k][m] * (entry[k][m] >>> child_level);
            step += child[m] ? term : -term;
          end
        projection[k] = wrap_signed(base[level][k] - step, 20);
        if (magnitude(projection[k]) > radius[k] + (norm[k] >> child_level) + 3 * child_level + 3)
          survives = 1'b0;
      end
      if (!survives)
        continue;
      mask[level][child] = 1'b1;
      if (child_level < depth) begin
        expansions++;
        for (int k = 0; k < 15; k++)
          base[child_level][k] = child_level <= depth - 3 ? wrap_signed(projection[k], 18) : projection[k];
        key[child_level] = {key[level][20:0], child[2:0]};
        next_child[child_level] = 0;
        mask[child_level] = '0;
        level = child_level;
      end
    end
  endfunction

endpackage
