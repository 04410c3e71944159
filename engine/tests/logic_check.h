#pragma once
#include <cstdlib>
#include <functional>
#include <iostream>
#include <string>
#include <vector>

namespace logic_check {

inline int& failures() {
  static int count = 0;
  return count;
}

inline void check(bool condition, const char* expression, const char* file, int line) {
  if (condition) return;
  std::cerr << file << ":" << line << ": check failed: " << expression << "\n";
  failures()++;
}

inline std::string flow_home() {
  const char* value = std::getenv("FLOW_HOME");
  if (!value || !*value) {
    std::cerr << "FLOW_HOME is not set, so the ASAP7 Liberty cannot be read\n";
    std::exit(1);
  }
  return value;
}

// ASAP7 slow-corner libraries of the RVT flavour
inline std::vector<std::string> asap7_libraries() {
  std::string dir = flow_home() + "/platforms/asap7/lib/NLDM/";
  return {dir + "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", dir + "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
          dir + "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz", dir + "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
          dir + "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"};
}

inline int finish(const char* name) {
  if (failures()) {
    std::cerr << name << ": " << failures() << " check(s) failed\n";
    return 1;
  }
  std::cout << name << ": all checks passed\n";
  return 0;
}

}  // namespace logic_check

#define CHECK(condition) logic_check::check((condition), #condition, __FILE__, __LINE__)
