cmake_minimum_required(VERSION 3.16)
project(celje_eco CXX)

set(CMAKE_CXX_STANDARD 17)
set(CMAKE_CXX_STANDARD_REQUIRED ON)
if(NOT CMAKE_BUILD_TYPE)
  set(CMAKE_BUILD_TYPE Release)
endif()
set(CMAKE_CXX_FLAGS_RELEASE "-O2")
add_compile_options(-Wall -Wextra -Wno-unused-parameter)

find_package(ZLIB REQUIRED)
find_library(CADICAL_LIBRARY cadical REQUIRED)
find_path(CADICAL_INCLUDE cadical.hpp REQUIRED)
find_path(LEMON_INCLUDE lemon/list_graph.h REQUIRED)
find_library(LEMON_LIBRARY NAMES lemon emon REQUIRED)

# ENGINE LIBRARY
file(GLOB ENGINE_SOURCES CONFIGURE_DEPENDS ${CMAKE_SOURCE_DIR}/src/*.cpp)
list(REMOVE_ITEM ENGINE_SOURCES ${CMAKE_SOURCE_DIR}/src/main.cpp)
add_library(eco_core STATIC ${ENGINE_SOURCES})
target_include_directories(eco_core PUBLIC ${CMAKE_SOURCE_DIR}/src ${CADICAL_INCLUDE} ${LEMON_INCLUDE})
target_link_libraries(eco_core PUBLIC ${CADICAL_LIBRARY} ${LEMON_LIBRARY} ZLIB::ZLIB)

add_executable(eco_engine ${CMAKE_SOURCE_DIR}/src/main.cpp)
target_link_libraries(eco_engine eco_core)

# UNIT TESTS
enable_testing()
file(GLOB TEST_SOURCES CONFIGURE_DEPENDS ${CMAKE_SOURCE_DIR}/tests/*.cpp)
foreach(source ${TEST_SOURCES})
  get_filename_component(name ${source} NAME_WE)
  add_executable(${name} ${source})
  target_link_libraries(${name} eco_core)
  target_compile_definitions(${name} PRIVATE ECO_SOURCE_DIR="${CMAKE_SOURCE_DIR}/..")
  add_test(NAME ${name} COMMAND ${name})
  set_tests_properties(${name} PROPERTIES TIMEOUT 600)
endforeach()
