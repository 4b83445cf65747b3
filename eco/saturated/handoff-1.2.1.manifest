# hand-off of release 1.2.1 as make LEVEL=top saturated-handoff writes it (flow/common/handoff.sh with the changed top): size, SHA-256, file; tests/check_manifest.sh compares a rebuild with it
   191947398  b68b37fb447e4de1d03e48e5c9a2cab955ebb0a724104cf8aaeebbda74dedfcb  gridder.gds
       73772  d546af396721e7aeb98708c3e0f65c6fe3e48a250576e887a30f69f8fd1e5854  gridder.lef
     1121043  b534dafbce68cee6cb10841cf5569cb2c8d19aa10be68bb480ed71984b94899a  gridder.png
   114736429  864b9f300e2967211f01bd5e7625d009bca0a97ff20d8047cb3983f78585a7a8  gridder.spef
     7680693  61bc63d7c49221f2391fbedb7c7a152881b61836d290038aac0ad3fc1aa020e7  gridder.v
          98  7eb5b403f4e8a409449f82f21393f43a5f48048c78163d3938196385c97050da  gridder.vt_counts.txt
      771628  9bfe369702896905cea1101b90fd9d2e195c8f9c3ef109520f1712e962d52974  gridder_fast.lib
        5698  98fed0206418e6c0e5d5434510bc361db191920be8722f25c48ecca6e04b3cb4  gridder_func.sdc
        4570  aaa52e0e52c0c78639537ee1a08eb39045db5ee062623f623c7f61eb6ce798f2  gridder_shift.sdc
      761126  797388bb140299beedd94a5a0728a018f2d5c8d71da69eaf3d1582aec2d652e9  gridder_slow.lib
      113017  a450cedc5e6d0186fbfef765a7d9bdc518ed9ea4ae1ea25c3eb5e79dbd349a7f  gridder_tile.lef
    40586152  3e88f5bc2e158f809a0ded27c28a072b5288c5b40b1cf8641e99e77286567dc3  gridder_tile.spef
     3125654  9e96c901a6187085d370b66c92275f5acc12f33bc261f73d715f665db53a9a19  gridder_tile.v
         101  fecf7f333f912bfd05593286a6b6b0fff036b73f2edac3debe5dfd69c606d5bc  gridder_tile.vt_counts.txt
     1935628  13f8f611efbea6a92a8d66914bca6ba225c67424013087a5e2a6f14846fc0cfd  gridder_tile_fast.lib
        3061  7d5a959e4bd6b4961e93dbc0211296a1c1f38195965590c7ad22d633e038593a  gridder_tile_func.sdc
         944  875afb87cb2efad871547449f17cbd0ca11fcdc0775c2144c8d9152315709450  gridder_tile_shift.sdc
     1855939  1abb79c382b5fcf3fd6e22dd21346112044119491385740afac3ce3a3fc9e8b0  gridder_tile_slow.lib
     1855803  25fcbda9aa6b1e1444f7641e379a863e289954f2c405f53f71fcecd8d231d30d  gridder_tile_typical.lib
      777036  b565f7b1d36f3e074fa9105c5b19088cbd1ec4bb3d90738a9a1732bdf3fa96b2  gridder_typical.lib
