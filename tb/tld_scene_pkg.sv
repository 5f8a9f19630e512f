// Ephraim-TLD test scenes
package tld_scene_pkg;

  typedef enum int {
    ShapeRect,
    ShapeDisc,
    ShapeStripes
  } shape_t;

  // colours, R G B of 10 bits
  localparam bit [29:0] ColourBackground = {10'd20, 10'd20, 10'd24};
  localparam bit [29:0] ColourSky        = {10'd160, 10'd160, 10'd170};
  localparam bit [29:0] ColourHousing    = {10'd12, 10'd12, 10'd14};
  localparam bit [29:0] ColourRed        = {10'd1000, 10'd120, 10'd60};
  localparam bit [29:0] ColourRedHalo    = {10'd600, 10'd180, 10'd120};
  localparam bit [29:0] ColourAmber      = {10'd1000, 10'd600, 10'd40};
  localparam bit [29:0] ColourGreen      = {10'd60, 10'd900, 10'd700};
  localparam bit [29:0] ColourBlack      = {10'd0, 10'd0, 10'd0};
  localparam bit [29:0] ColourDeepRed    = {10'd900, 10'd150, 10'd40};
  localparam bit [29:0] ColourStrongRed  = {10'd900, 10'd60, 10'd60};

  // Y8 is exactly 76 and chroma g exactly 30: the sum 77 R + 150 G + 29 B is a multiple of 256,
  // and the last quotient bits of 256 G / S depend on every remainder bit
  localparam bit [29:0] ColourEdgeRed    = {10'd800, 10'd107, 10'd6};

  // one painted shape
  class tld_shape;
    shape_t    kind;
    int        x0;
    int        x1;
    int        y0;
    int        y1;
    int        period;
    int        width;
    bit [29:0] colour;

    function bit covers(int x, int y);
      if (x < x0 || x > x1 || y < y0 || y > y1) return 0;
      case (kind)
        ShapeRect: return 1;
        ShapeDisc: begin
          longint dx2;
          longint dy2;
          longint rx;
          longint ry;
          rx = x1 - x0 + 1;
          ry = y1 - y0 + 1;
          dx2 = 2 * (x - x0) + 1 - rx;
          dy2 = 2 * (y - y0) + 1 - ry;
          return dx2 * dx2 * ry * ry + dy2 * dy2 * rx * rx <= rx * rx * ry * ry;
        end
        ShapeStripes: return ((x - x0) % period) < width;
        default: return 0;
      endcase
    endfunction
  endclass

  // one frame of one stream
  class tld_frame;
    int        width;
    int        height;
    int        short_width;
    int        full_lines;
    bit [29:0] background;
    tld_shape  shapes [$];
    tld_shape  line_shapes [$];
    int        line_of_shapes;

    function new(int frame_width, int frame_height);
      width = frame_width;
      height = frame_height;
      short_width = frame_width;
      full_lines = frame_height;
      background = ColourBackground;
      line_of_shapes = -1;
    endfunction

    function int line_length(int y);
      return (y < full_lines) ? width : short_width;
    endfunction

    function void add(shape_t kind, int x0, int x1, int y0, int y1, bit [29:0] colour,
                      int period = 1, int stripe_width = 1);
      tld_shape shape;
      shape = new();
      shape.kind = kind;
      shape.x0 = x0;
      shape.x1 = x1;
      shape.y0 = y0;
      shape.y1 = y1;
      shape.colour = colour;
      shape.period = period;
      shape.width = stripe_width;
      shapes.push_back(shape);
    endfunction

    // a lamp of size by size pixels at (x, y) in a housing with the given margin
    function void lamp(int x, int y, int size, bit [29:0] colour, int margin = 8, bit halo = 0);
      if (margin > 0) add(ShapeRect, x - margin, x + size - 1 + margin, y - margin, y + size - 1 + margin, ColourHousing);
      if (halo) add(ShapeDisc, x - 1, x + size, y - 1, y + size, ColourRedHalo);
      add(ShapeDisc, x, x + size - 1, y, y + size - 1, colour);
    endfunction

    // a bare coloured blob against bright sky, which the verifier must reject
    function void decoy(int x, int y, int size, bit [29:0] colour);
      add(ShapeRect, x - 2 * size, x + 3 * size - 1, y - 2 * size, y + 3 * size - 1, ColourSky);
      add(ShapeDisc, x, x + size - 1, y, y + size - 1, colour);
    endfunction

    // pick the shapes of one line once
    function void prepare(int y);
      if (line_of_shapes == y) return;
      line_shapes.delete();
      foreach (shapes[i]) begin
        if (y >= shapes[i].y0 && y <= shapes[i].y1) line_shapes.push_back(shapes[i]);
      end
      line_of_shapes = y;
    endfunction

    function bit [29:0] pixel(int x, int y);
      prepare(y);
      for (int i = line_shapes.size() - 1; i >= 0; i--) begin
        if (line_shapes[i].covers(x, y)) return line_shapes[i].colour;
      end
      return background;
    endfunction
  endclass

endpackage
