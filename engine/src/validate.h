#pragma once
#include <stdexcept>
#include <string>

namespace eco {

struct Snapshot;

// Bad or unsupported input. The command line turns it into exit code 2.
struct InputError : std::runtime_error {
  using std::runtime_error::runtime_error;
};

// Cross-checks of a snapshot that has been read: names resolve, grids and
// scenes are complete. Throws InputError on the first fault.
void validate_snapshot(const Snapshot& snapshot);

}  // namespace eco
