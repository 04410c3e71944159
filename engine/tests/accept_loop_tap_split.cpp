#include "accept_loop_tap_path.h"

using namespace accept;

// The eight gated registers are patched separately, so each of the eight
// taps on sel is its own patch's.
int main() {
  return run("accept_loop_tap_split", [](Suite& suite, const fs::path& scratch) {
    tap_path::check_revision(suite, scratch, "revised_eight.v", 8, false);
  });
}
