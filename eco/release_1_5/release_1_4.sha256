f192e508dcca19ffb7d96510e2ec60daebe4133baf5447eeca25339624aa4a6e  build/flow/final/sheathbill_pb.def
9ca72ca2e24674a2a809c26f97a1d958121580f2702b3b66973078be204fe5ff  build/flow/final/sheathbill_pb.v
