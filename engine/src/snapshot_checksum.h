#pragma once
#include <cstdint>
#include <string>

namespace eco {

// Streaming SHA-256, written out in lower-case hex
class Sha256 {
 public:
  Sha256();
  void update(const void* data, size_t size);
  void update(const std::string& text) { update(text.data(), text.size()); }
  std::string hex();

 private:
  void block(const uint8_t* data);
  uint32_t state_[8];
  uint8_t buffer_[64];
  size_t buffered_ = 0;
  uint64_t length_ = 0;
};

std::string sha256_text(const std::string& text);

// Throws InputError when the file cannot be read
std::string sha256_file(const std::string& path);

}  // namespace eco
