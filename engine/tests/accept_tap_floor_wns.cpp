#include "accept_tap_floor.h"

using namespace accept;

int main() {
  return run("accept_tap_floor_wns", [](Suite& suite, const fs::path& scratch) {
    tap_floor::check_case(suite, scratch, "tap_floor_wns", tap_floor::Floor::kWns);
  });
}
