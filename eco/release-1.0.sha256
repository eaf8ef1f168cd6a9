2b47263955c67b272929acf6fbcc121c3073e03f7611bd3c0b9e8ec255bc6098  build/embc_cluster/final/embc_cluster.def
