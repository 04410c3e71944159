#include "accept_tap_floor.h"

using namespace accept;

int main() {
  return run("accept_tap_floor_slew", [](Suite& suite, const fs::path& scratch) {
    tap_floor::check_case(suite, scratch, "tap_floor_slew", tap_floor::Floor::kMargin);
  });
}
