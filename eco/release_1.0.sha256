69b4cb47acfb7c9874fe0f93ebe4b6f32443e5e6d38c365c810edbab5e182265  build/cpmd_chip/final/cpmd_chip.v
ad36ee852235999e8d49acc4dd9ba72fea5bc8bee6fc7f2597777460c1d48d4b  build/cpmd_chip/final/cpmd_chip.def
