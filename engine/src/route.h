#pragma once
#include <cstdint>
#include <string>
#include <vector>

#include "snapshot.h"

namespace eco {

// A two-pin piece of a patch net, in gcell coordinates. Pins enter the grid on
// its lowest routing layer.
struct RouteConnection {
  std::string net;
  int x0 = 0, y0 = 0, x1 = 0, y1 = 0;
};

struct RouteOptions {
  double epsilon = 0.25;         // step of the multiplicative length update
  int max_rounds = 48;
  int check_every = 6;           // rounds between rounding attempts
  int ripup_passes = 12;
  uint64_t seed = 1;
  int threads = 1;
};

// Edge ids: planar edges first, [layer][iy * count_x + ix] toward the next
// gcell in the layer's direction, then vias [layer][cell] up to layer + 1.
struct RoutePath {
  std::vector<uint32_t> edges;
  std::vector<double> layer_length;  // planar length on each layer, dbu
  int vias = 0;
};

struct RouteBlocker {
  int layer = 0, ix = 0, iy = 0;
  int capacity = 0, usage = 0, demand = 0;
  std::string cause;  // macro, power or signal
};

struct RouteResult {
  std::vector<RoutePath> paths;  // one for each connection
  double lower_bound = 0;        // proved lower bound on the fractional congestion;
                                 // infinite when closed edges cut a connection
  double fractional = 0;         // congestion of the averaged rounds
  int rounds = 0;
  int overflow_edges = 0;
  std::vector<RouteBlocker> blockers;  // edges still over capacity, sorted
  std::vector<int> connection_overflow;  // overflowing edges on each connection's path
  bool fits() const { return overflow_edges == 0; }
};

class RouteGrid {
 public:
  explicit RouteGrid(const GcellGrid& grid);

  const GcellGrid& grid() const { return grid_; }
  size_t node_count() const { return nodes_; }
  size_t planar_count() const { return planar_; }
  size_t edge_count() const { return planar_ + vias_; }
  int residual(uint32_t edge) const { return residual_[edge]; }  // planar only
  bool is_via(uint32_t edge) const { return edge >= planar_; }
  int edge_layer(uint32_t edge) const;
  void edge_cell(uint32_t edge, int& ix, int& iy) const;
  uint32_t node(int layer, int ix, int iy) const {
    return uint32_t((size_t(layer) * grid_.count_y + iy) * grid_.count_x + ix);
  }

  // Neighbours of a node with the edge between them
  template <typename Visit>
  void for_each_neighbour(uint32_t node, Visit visit) const;

 private:
  const GcellGrid& grid_;
  size_t cells_, nodes_, planar_, vias_;
  std::vector<int> residual_;
};

RouteResult route_connections(RouteGrid& grid, const std::vector<RouteConnection>& connections,
                              const RouteOptions& options);

// Rectilinear spanning tree over points (Prim on Manhattan distance). Returns
// pairs of point indices; the first point is the root.
std::vector<std::pair<int, int>> spanning_tree(const std::vector<std::pair<int64_t, int64_t>>& points);

}  // namespace eco
